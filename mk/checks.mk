# OWN CHECKS
# They judge the flow's last netlist and layout unless CHECK_NETLIST and CHECK_DEF
# name others.
CHECK_DIR ?= build/checks$(LEVEL_SUFFIX)
final_of = $(firstword $(wildcard $(BUILD)/final.$(1) $(BUILD)/6_final.$(1)) $(BUILD)/3_place.$(1))
CHECK_NETLIST ?= $(call final_of,v)
CHECK_DEF ?= $(call final_of,def)
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
# Power reads the final layout's extracted parasitics, and estimates them from
# placement before there is one.
CHECK_SPEF ?= $(if $(filter %final.def,$(CHECK_DEF)),$(firstword $(wildcard $(basename $(CHECK_DEF)).spef)))

.PHONY: own-checks scan-shift xcheck reset-path slvt-share idle-ratio cell-models
own-checks:
	@status=0; for target in scan-shift xcheck reset-path slvt-share idle-ratio; do \
		echo "=== $$target"; $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# LATE FABRIC RESET PATH
# The bench's resets run on the RTL with the fabric reset's path into the core's
# synchronizer, and then the settings request's path, 0, 30, 60 and 120 ps late against the
# other, at every clk phase in 10 ps steps, while cmd_ready is watched after each fabric
# reset. Each run passes on the simulator's exit 0, BENCH PASS, no error line, and all four
# delays applied.
reset-path: reset-path-sim
	@status=0; for mode in $(RESET_PATH_MODES); do log=$(RESET_PATH_DIR)/$$mode.log; \
	if grep -qx 'simulator exit 0' $$log && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|^ERROR\|assertion failed' $$log \
		&& grep -q "reset_path_delay: the $$mode path is late" $$log \
		&& [ "$$(grep -c 'fabric_reset: reset path [0-9]* ps late (applied)' $$log)" = 4 ]; then \
		echo "reset-path: PASS with the $$mode path late"; grep 'fabric_reset: reset path' $$log; \
	else \
		echo "reset-path: FAIL with the $$mode path late ($$log)"; \
		grep -m 6 '^ERROR\|BENCH FAIL\|fabric_reset: reset path\|simulator exit' $$log; status=1; \
	fi; done; exit $$status

# CELL MODELS
# Verilator cannot read the kit's cell models, so two-state models of the typical
# Liberty views are built here. The clock gates are modelled in the testbench folder.
CELL_MODELS := $(CHECK_DIR)/cells/cells.v
TT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))))
SIM_MODELS := $(CELL_MODELS) tb/scan_clock_gates.sv $(MACRO_MODELS)

$(CELL_MODELS): $(TT_LIBS)
	@mkdir -p $(dir $@)
	@test $(words $(TT_LIBS)) -eq 15 || { echo "typical Liberty views missing: $(TT_LIBS)"; exit 1; }
	@echo "cell models from $(words $(TT_LIBS)) typical Liberty views: $@"
	@yosys -q -l $(dir $@)yosys.log -p "$(foreach lib,$(TT_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@"
	@test -s $@

cell-models: $(CELL_MODELS)

# SCAN SHIFT
scan-shift: $(SIM_MODELS)
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --top $(DESIGN_TOP) --chains $(CHECK_CHAINS) \
		--models $(SIM_MODELS) --work $(CHECK_DIR)/scan_shift --threads $(THREADS)

# FOUR-STATE CHECK
# The RTL and the netlist run with random legal traffic after each reset. The
# simulator's command lines stand in the tool layer.
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_BENCH := scripts/xcheck.sv
KIT_MODELS := $(XCHECK_DIR)/kit_cells.v

$(KIT_MODELS): scripts/xcheck.py
	@mkdir -p $(dir $@)
	python3 scripts/xcheck.py --kit-models $(PLATFORM_DIR)/verilog/stdcell $@

# The bench holds release 1.0's top as dut, so another level runs a copy that names its own.
ifneq ($(LEVEL_SUFFIX),)
XCHECK_BENCH := $(XCHECK_DIR)/xcheck.sv
$(XCHECK_BENCH): scripts/xcheck.sv
	@mkdir -p $(dir $@)
	sed -E 's/^(\s*)waterbuck_mcp(\s+dut\b)/\1$(DESIGN_TOP)\2/' $< > $@
	@test "$$(grep -cE '^\s*$(DESIGN_TOP)\s+dut\b' $@)" = 1 || { echo "$@ holds no $(DESIGN_TOP) as dut"; rm $@; exit 1; }
xcheck-sim: $(XCHECK_BENCH)
endif

include tools/xcheck.mk

xcheck: xcheck-sim
	python3 scripts/xcheck.py $(XCHECK_DIR)/rtl.log $(XCHECK_DIR)/netlist.log

# SLVT SHARE
slvt-share:
	python3 scripts/slvt_share.py $(CHECK_NETLIST)

# POWER AND IDLE RATIO
# Both names run the idle and workload tests on the netlist and print the same
# figures, and the idle ratio is judged from them.
.PHONY: power
power idle-ratio: $(SIM_MODELS)
	python3 scripts/idle_ratio.py $(CHECK_NETLIST) --def $(CHECK_DEF) --models $(SIM_MODELS) --design $(DESIGN_JSON) \
		--sdc $(SDC_FUNC) --platform $(PLATFORM_DIR) --work $(CHECK_DIR)/idle_ratio --threads $(THREADS) \
		$(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

# METAL-ONLY CHANGE
# Release 2.3's metal-only change of release 2.2 runs at its own commit, 1ed670c, and the
# later layouts of the three-lane macro carry its ID fields in the RTL. Its patches, scripts,
# design file and sign-off configuration stay in the tree outside the build, as they ran
# there. tests/released.sha256 holds their SHA-256 sums, written from that commit by
# make released-sums, and make released-check compares the checkout with it.
RELEASED_COMMIT := 1ed670c
RELEASED_PATHS := eco tests/eco tools/eco.mk design_l3_eco.json \
	signoff/waterbuck_mcp_l3_eco.toml signoff/waterbuck_mcp_l3_eco.limits.toml
RELEASED_SUMS := tests/released.sha256

.PHONY: released-sums released-check
released-sums:
	@{ echo "# Generated by make released-sums from commit $(RELEASED_COMMIT) (release 2.3): the metal-only change's files."; \
		git ls-tree -r --name-only $(RELEASED_COMMIT) -- $(RELEASED_PATHS) | while read -r file; do \
			git show $(RELEASED_COMMIT):$$file | sha256sum | sed "s|  -$$|  $$file|"; \
		done; } > $(RELEASED_SUMS)
	@echo "$$(grep -vc '^#' $(RELEASED_SUMS)) files in $(RELEASED_SUMS)"

released-check:
	@test -s $(RELEASED_SUMS) || { echo "missing $(RELEASED_SUMS)"; exit 1; }
	@grep -v '^#' $(RELEASED_SUMS) | sha256sum --strict --quiet -c - || { echo "a file of the metal-only change differs from release 2.3's"; exit 1; }
	@echo "released-check: $$(grep -vc '^#' $(RELEASED_SUMS)) files of the metal-only change equal release 2.3's"
