# LAYOUT REPORTS
# They read the final layout of BUILD as it stands and never remake it. The path report
# times it at SS for setup and at FF for hold, and writes BUILD/reports/paths.rpt.
.PHONY: paths leakage lane-size clock-groups
paths:
	python3 scripts/path_report.py $(BUILD) --sdc $(SDC_FUNC) --platform $(PLATFORM_DIR) --threads $(THREADS) \
		$(if $(INSTANCE_PREFIX),--prefix $(INSTANCE_PREFIX))

leakage:
	python3 scripts/leakage_report.py $(BUILD) --platform $(PLATFORM_DIR) $(if $(INSTANCE_PREFIX),--prefix $(INSTANCE_PREFIX))

lane-size:
	python3 scripts/lane_size.py $(BUILD) --platform $(PLATFORM_DIR)

# The core clock's arrivals by group (free, below each root gate by the gates above, SRAM
# pins), each SRAM against the registers that write it, and the stall path's slack, in
# both modes at SS and FF.
clock-groups:
	python3 scripts/clock_groups.py $(BUILD)/6_final.def --spef $(BUILD)/6_final.spef --modes "func shift" \
		--sdc-func $(SDC_FUNC) --platform $(PLATFORM_DIR) --threads $(THREADS)
