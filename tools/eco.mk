# ECO STAGES
# The frozen level's final database is made by its own stages, then patched, its patched
# nets routed alone in a scratch session and spliced back, and the result finished.
include eco/config.mk
FROZEN_BUILD ?= build/$(FROZEN_LEVEL)
ECO_ENV = $(STAGE_ENV) FROZEN_DB=$(abspath $(FROZEN_BUILD))/6_final.odb ECO_PATCH=$(abspath $(ECO_PATCH)) \
	ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS)

.PHONY: frozen-synth frozen-final
frozen-synth:
	$(MAKE) --no-print-directory LEVEL=$(FROZEN_LEVEL) BUILD=$(FROZEN_BUILD) THREADS=$(THREADS) synth
frozen-final:
	$(MAKE) --no-print-directory LEVEL=$(FROZEN_LEVEL) BUILD=$(FROZEN_BUILD) THREADS=$(THREADS) final

$(FROZEN_BUILD)/synth.v: frozen-synth
$(FROZEN_BUILD)/6_final.odb $(FROZEN_BUILD)/6_final.def $(FROZEN_BUILD)/scan_chains.txt: frozen-final

$(BUILD)/eco_patch.sha: $(FROZEN_BUILD)/6_final.odb eco/patch.tcl $(ECO_PATCH) FORCE
	$(call write_stamp,eco_patch,"$(LAYPNR_VERSION)")

$(BUILD)/6_1_patch.odb: $(BUILD)/eco_patch.sha
	@mkdir -p $(BUILD)/logs
	$(ECO_ENV) $(LAYPNR) -threads $(THREADS) -exit eco/patch.tcl 2>&1 | tee $(BUILD)/logs/6_1_patch.log
	@test -s $@ && test -s $(BUILD)/6_1_patch.def

$(BUILD)/eco_route.sha: $(BUILD)/6_1_patch.odb eco/route.tcl eco/config.mk $(FLOW_FILES) FORCE
	$(call write_stamp,eco_route,"$(LAYPNR_VERSION)")

$(BUILD)/6_2_eco_route.def: $(BUILD)/eco_route.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ECO_ENV) $(LAYPNR) -threads $(THREADS) -exit eco/route.tcl 2>&1 | tee $(BUILD)/logs/6_2_eco_route.log
	@test -s $@

$(BUILD)/final.sha: $(BUILD)/6_2_eco_route.def $(FROZEN_BUILD)/6_final.def eco/splice.py eco/finish.tcl $(FLOW_FILES) FORCE
	$(call write_stamp,final,"$(LAYPNR_VERSION)")

$(BUILD)/6_final.odb: $(BUILD)/final.sha
	python3 eco/splice.py $(FROZEN_BUILD)/6_final.def $(BUILD)/6_1_patch.def $(BUILD)/6_2_eco_route.def \
		$(BUILD)/eco_nets.txt $(BUILD)/6_final.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--layers $(BUILD)/reports/eco_layers.txt 2>&1 | tee $(BUILD)/logs/6_final_splice.log
	$(ECO_ENV) $(LAYPNR) -threads $(THREADS) -exit eco/finish.tcl 2>&1 | tee $(BUILD)/logs/6_final.log
	@test -s $@ && test -s $(BUILD)/6_final.spef

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
	@test -s $@

# The chains are the frozen layout's.
$(BUILD)/scan_chains.txt: $(FROZEN_BUILD)/scan_chains.txt
	cp $< $@

.PHONY: final
final: $(BUILD)/6_final.odb $(BUILD)/scan_chains.txt

signoff-level: $(BUILD)/synth.v $(BUILD)/scan_chains.txt

# CHANGED CONE
# Equivalence of the frozen level's synthesized netlist with the patched copy's names the
# registers whose next state the patch changes. It must find a difference.
CONE_DIR = $(shell realpath -m $(BUILD))/eqcheck/cone
.PHONY: eco-cone
eco-cone: $(BUILD)/synth.v $(FROZEN_BUILD)/synth.v
	rm -rf $(CONE_DIR) && mkdir -p $(CONE_DIR)/in
	python3 tools/eqcheck/drop_ports.py $(DESIGN_TOP) $(FROZEN_BUILD)/synth.v $(CONE_DIR)/in/ref.v scan_out
	python3 tools/eqcheck/drop_ports.py $(DESIGN_TOP) $(BUILD)/synth.v $(CONE_DIR)/in/net.v scan_out
	sed -e "s|@TOP@|$(DESIGN_TOP)|g" -e "s|@LIBS@|$(EQ_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@BUDGET@|$(EQ_BUDGET)|" tools/eqcheck/cone.yaml.in > $(CONE_DIR)/job.yaml
	cd $(CONE_DIR) && status=0 && { $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; } && echo "eqcheck cone: exit $$status"
	@grep -h 'Verdict: NOT-EQUIVALENT' $(CONE_DIR)/run.log
	@grep -h 'points that differ' $(CONE_DIR)/run.log | sed 's/.*diagnosis: //'

# PATCH CHECKS
# The patch step must stop on a patch that takes a cell that is not a spare, or a spare pin
# already in use. Each bad patch in tests/eco runs against the frozen database, and must fail
# with the message that its first line gives.
.PHONY: eco-patch-check
eco-patch-check: $(FROZEN_BUILD)/6_final.odb
	@status=0; for patch in tests/eco/*.tcl; do \
		expected=$$(sed -n '1s/^# expect: //p' $$patch); \
		work=$(BUILD)/patch_check/$$(basename $$patch .tcl); rm -rf $$work; mkdir -p $$work; \
		if $(ECO_ENV) BUILD=$(abspath $(BUILD))/patch_check/$$(basename $$patch .tcl) ECO_PATCH=$(abspath .)/$$patch \
			$(LAYPNR) -threads $(THREADS) -exit eco/patch.tcl > $$work/patch.log 2>&1; then \
			echo "FAIL $$patch: the patch step accepted it"; status=1; \
		elif test -n "$$expected" && grep -q -F "$$expected" $$work/patch.log; then \
			echo "PASS $$patch: stopped with \"$$expected\""; \
		else \
			echo "FAIL $$patch: stopped without \"$$expected\""; tail -5 $$work/patch.log; status=1; \
		fi; \
	done; exit $$status

# READ-DATA PATHS
# Worst setup at SS and hold at FF into each hrdata register, before and after the patch.
.PHONY: eco-paths
eco-paths: $(BUILD)/6_final.odb $(FROZEN_BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	for build in $(FROZEN_BUILD) $(BUILD); do \
		$(ECO_ENV) PATHS_BUILD=$(abspath .)/$$build $(LAYPNR) -threads $(THREADS) -exit eco/paths.tcl \
			> $(BUILD)/reports/hrdata_paths_$$(basename $$build).log 2>&1 || exit 1; \
		echo "=== $$build"; sed -n '/^register/,$$p' $(BUILD)/reports/hrdata_paths_$$(basename $$build).log; \
	done
