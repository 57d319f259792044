# LAYOUT REPORTS
# They read the final layout of BUILD as it stands and never remake it. The path report
# times it at SS for setup and at FF for hold, and writes BUILD/reports/paths.rpt.
.PHONY: paths leakage lane-size
paths:
	python3 scripts/path_report.py $(BUILD) --sdc $(SDC_FUNC) --platform $(PLATFORM_DIR) --threads $(THREADS) \
		$(if $(INSTANCE_PREFIX),--prefix $(INSTANCE_PREFIX))

leakage:
	python3 scripts/leakage_report.py $(BUILD) --platform $(PLATFORM_DIR) $(if $(INSTANCE_PREFIX),--prefix $(INSTANCE_PREFIX))

lane-size:
	python3 scripts/lane_size.py $(BUILD) --platform $(PLATFORM_DIR)
