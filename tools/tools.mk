GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# LIBRARIES
# Threshold flavours that synthesis may use: L (LVT), R (RVT), SL (SLVT). SLVT buys the
# last picoseconds of the datapath, within the specification's limit of 28% of cells.
SYNTH_VTS ?= L SL
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
# The layout may resize into any flavour, so equivalence reads all three.
CHECK_LIBS := $(foreach vt,L R SL,$(call vt_libs,$(vt))) $(MACRO_LIBS)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its stamp file
# holds one hash over the inputs and the tool's version, and is rewritten only when that
# hash differs. A missing input stops make.
FORCE:
define write_stamp
	@mkdir -p $(dir $@)
	@hash=$$( { cat $(filter-out FORCE,$^); printf '%s\n' $(2); } | sha256sum | cut -c1-64 ); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo "$$hash" > $@; echo "$(1): inputs changed"; fi
endef

GATESYN_VERSION = $(shell $(GATESYN) --version 2>/dev/null | head -1)
LAYPNR_VERSION = $(shell $(LAYPNR) -version 2>/dev/null | head -1)

# SYNTHESIS
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FUNC)

$(BUILD)/synth.sha: $(SYNTH_INPUTS) FORCE
	$(call write_stamp,synth,"$(GATESYN_VERSION)" "$(SYNTH_VTS)")

$(BUILD)/synth.v: $(BUILD)/synth.sha
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD_ABS) DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_VTS="$(SYNTH_VTS)" \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(BUILD)/logs/synth.log
	@test -s $@
	@grep -h 'FLOW-040' $(BUILD)/logs/synth.log

.PHONY: synth
synth: $(BUILD)/synth.v

# LAYOUT STAGES
# Each stage is an OpenROAD script under flow/ that the router runs. The scripts read
# the previous stage's database from BUILD and save their own there.
STAGE_ENV = BUILD=$(BUILD_ABS) NETLIST=$(BUILD_ABS)/synth.v DESIGN_TOP=$(DESIGN_TOP) \
	LEVEL_SETTINGS=$(abspath $(LEVEL_SETTINGS)) \
	SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) HOOK_DIR=$(abspath tools/hooks)
# Stage scripts source each other and read the level's settings, so every stage hashes them
# all. The views script is sourced by no stage, so a change to it reruns only the views.
FLOW_FILES := $(filter-out flow/views.tcl,$(wildcard flow/*.tcl)) flow/config.mk $(LEVEL_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
# The views' hook is sourced by no stage either.
STAGE_HOOKS := $(filter-out tools/hooks/views.tcl,$(wildcard tools/hooks/*.tcl))

# A level's own stage script (LEVEL_FLOW, from the Makefile) stands in for flow/'s of the
# same name, and the committed files that its settings name (LEVEL_FLOW_INPUTS) are hashed
# with the flow's.
stage_script = $(firstword $(filter %/$(1).tcl,$(LEVEL_FLOW)) flow/$(1).tcl)

# $(call layout_stage,NAME,SCRIPT,PREVIOUS,DATABASE)
define layout_stage
$(BUILD)/$(1).sha: $(3) $(call stage_script,$(2)) $(FLOW_FILES) $(LEVEL_FLOW) $(LEVEL_FLOW_INPUTS) $(STAGE_HOOKS) FORCE
	$$(call write_stamp,$(1),"$$(LAYPNR_VERSION)")

$(BUILD)/$(4).odb: $(BUILD)/$(1).sha
	@mkdir -p $(BUILD)/logs
	$(STAGE_ENV) $(LAYPNR) -threads $(THREADS) -exit $(call stage_script,$(2)) 2>&1 | tee $(BUILD)/logs/$(4).log
	@test -s $$@ && test -s $(BUILD)/$(4).def

.PHONY: $(1)
$(1): $(BUILD)/$(4).odb
endef

$(eval $(call layout_stage,floorplan,floorplan,$(BUILD)/synth.v,1_floorplan))
$(eval $(call layout_stage,scan,scan,$(BUILD)/1_floorplan.odb,2_scan))
$(eval $(call layout_stage,gpl,global_place,$(BUILD)/2_scan.odb,3_gpl))
$(eval $(call layout_stage,place,place,$(BUILD)/3_gpl.odb,3_place))
$(eval $(call layout_stage,cts,cts,$(BUILD)/3_place.odb,4_cts))
$(eval $(call layout_stage,route,route,$(BUILD)/4_cts.odb,5_route))
# A level whose settings give RECOVER_SETUP_MARGIN recovers threshold voltage on the routed
# database before the finish.
RECOVER_STAGE := $(if $(LEVEL_SETTINGS),$(shell grep -qs '^RECOVER_SETUP_MARGIN' $(LEVEL_SETTINGS) && echo yes))
ifeq ($(RECOVER_STAGE),yes)
$(eval $(call layout_stage,recover,recover,$(BUILD)/5_route.odb,5_recover))
$(eval $(call layout_stage,final,finish,$(BUILD)/5_recover.odb,6_final))
else
$(eval $(call layout_stage,final,finish,$(BUILD)/5_route.odb,6_final))
endif

# The global placement also writes its netlist, for the equivalence check.
$(BUILD)/3_gpl.v: $(BUILD)/3_gpl.odb
	@test -s $@

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the real folder with its inputs in in/. The scan outputs are taken off
# both designs, and scan_en and scan_mode are held at 0.
EQ_NETLIST ?= $(BUILD)/synth.v
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_BUDGET ?= 3600
EQ_DIR = $(shell realpath -m $(BUILD))/eqcheck/$(EQ_NAME)
comma := ,
EQ_LIB_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(CHECK_LIBS),'$(lib)'))

.PHONY: equiv
equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(CHECK_LIBS)) --ignore-assertions \
		--remove-port scan_out --threads $(THREADS) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings \
		$(RTL_FILES) 2>&1 | tee $(EQ_DIR)/ref.log
	python3 tools/eqcheck/drop_ports.py $(DESIGN_TOP) $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(BUILD_ABS)/synth_stages $(EQ_DIR)/in/st
	sed -e "s|@TOP@|$(DESIGN_TOP)|g" -e "s|@LIBS@|$(EQ_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@BUDGET@|$(EQ_BUDGET)|" tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h 'Verdict' run.log; echo "eqcheck $(EQ_NAME): exit $$status"; exit $$status

# GDS
# The final DEF is merged with the cells' layouts by KLayout's Python module.
PYTHON_EXE ?= /opt/eda/bin/python
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@ --platform $(PLATFORM_DIR) 2>&1 | tee $(BUILD)/logs/6_final_gds.log
	@test -s $@

.PHONY: gds clocks
gds: $(BUILD)/6_final.gds

# Insertion delay and skew of each clock at every mode and corner, on the extracted layout.
clocks: $(BUILD)/6_final.odb
	python3 scripts/clock_report.py $(BUILD)/6_final.def --spef $(BUILD)/6_final.spef --sdc-func $(SDC_FUNC) --threads $(THREADS)

# SIGN-OFF RUN
# The hand-off views are cut first, because the sign-off command compares the committed
# views with them. The whole sign-off command then runs on the final GDS in a folder of its
# own, with its output in SIGNOFF_OUT.log, while the view check, the clock report and the
# own checks run beside it. All run, and any one failing fails the target. SIGNOFF_FLAGS
# passes more options to the command, such as --release or --record, and SIGNOFF_JOBS sets
# its number of parallel jobs. The Makefile's signoff target runs this for each level.
SIGNOFF_OUT ?= build/signoff_full$(LEVEL_SUFFIX)
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
.PHONY: signoff-level
signoff-level: $(BUILD)/6_final.gds views
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1 & \
	command_pid=$$!; \
	$(VIEWS_CHECK) || status=1; \
	python3 scripts/clock_report.py $(BUILD)/6_final.def --spef $(BUILD)/6_final.spef --sdc-func $(SDC_FUNC) --threads $(THREADS) || status=1; \
	$(MAKE) own-checks BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	wait $$command_pid || status=1; \
	echo "=== sign-off command ($(SIGNOFF_OUT).log)"; cat $(SIGNOFF_OUT).log; \
	exit $$status

# HAND-OFF VIEWS
# Each corner's timing model comes from a session of its own, and the slow session also
# writes the abstract, the netlist and the constraints of both modes. VIEWS_SOURCE names
# the build whose final database the views are cut from.
VIEWS_SOURCE ?= $(BUILD)
VIEWS_DIR = $(BUILD)/views
VIEW_INPUTS = $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef flow/views.tcl tools/hooks/views.tcl \
	$(LEVEL_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
VIEW_ENV = BUILD=$(BUILD_ABS) FINAL_DIR=$(abspath $(VIEWS_SOURCE)) \
	SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) HOOK_DIR=$(abspath tools/hooks) \
	LEVEL_SETTINGS=$(if $(LEVEL_SETTINGS),$(abspath $(LEVEL_SETTINGS)))
SLOW_VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),_ss.lib .lef .v _func.sdc _shift.sdc)

$(SLOW_VIEWS) &: $(VIEW_INPUTS)
	@mkdir -p $(BUILD)/logs
	$(VIEW_ENV) VIEW_CORNER=SS $(LAYPNR) -threads $(THREADS) -exit flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_ss.log
	@for view in $(SLOW_VIEWS); do test -s $$view || { echo "missing $$view"; exit 1; }; done

$(VIEWS_DIR)/$(DESIGN_TOP)_ff.lib: $(VIEW_INPUTS)
	@mkdir -p $(BUILD)/logs
	$(VIEW_ENV) VIEW_CORNER=FF $(LAYPNR) -threads $(THREADS) -exit flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_ff.log
	@test -s $@

# The parasitics, the layout and the chain definition go out as the flow wrote them.
$(VIEWS_DIR)/$(DESIGN_TOP).spef: $(VIEWS_SOURCE)/6_final.spef
	@mkdir -p $(dir $@)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN_TOP)_scan_chains.txt: $(VIEWS_SOURCE)/scan_chains.txt
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: views
views: $(SLOW_VIEWS) $(VIEWS_DIR)/$(DESIGN_TOP)_ff.lib \
	$(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.spef .gds _scan_chains.txt)

# The views are checked against the layout they were cut from: the abstract's outline and
# pins against the final DEF, and the models' port timing at SS and FF against flat timing
# of the final netlist with its parasitics.
VIEWS_CHECK = python3 scripts/check_views.py $(VIEWS_DIR) --top $(DESIGN_TOP) --def $(VIEWS_SOURCE)/6_final.def \
	--netlist $(VIEWS_SOURCE)/6_final.v --spef $(VIEWS_SOURCE)/6_final.spef --sdc $(SDC_FUNC) \
	--platform $(PLATFORM_DIR) --work $(BUILD)/views_check --threads $(THREADS)

.PHONY: views-check
views-check: views
	$(VIEWS_CHECK)

# UNIT SYNTHESIS
# One datapath unit alone against the core clock, with the unit constraints, in a folder of
# its own under BUILD. The unit's parameters keep their defaults.
UNIT ?= hfilter_stream_lane
UNIT_BUILD = $(BUILD)/unit/$(UNIT)

.PHONY: unit-synth
unit-synth:
	@mkdir -p $(UNIT_BUILD)/logs
	BUILD=$(abspath $(UNIT_BUILD)) DESIGN_TOP=$(UNIT) RTL_FILES="$(RTL_FILES)" SDC_FUNC=constraints/unit.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_VTS="$(SYNTH_VTS)" \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(UNIT_BUILD)/logs/synth.log
	@test -s $(UNIT_BUILD)/synth.v
	@if grep -h 'SDC-0' $(UNIT_BUILD)/logs/synth.log; then echo "unit constraints not applied"; exit 1; fi
	@cat $(UNIT_BUILD)/reports/synth_summary.txt
