POPPY ?= poppy

# FOUR-STATE RUNS
# The simulator runs the RTL and the netlist from an all-unknown start with the kit's
# four-state cell models. Each exit code goes into its log, which the check reads.
XCHECK_SEED ?= 1
POPPY_FLAGS = sim --top xcheck_tb --seed $(XCHECK_SEED) -nospecify --threads $(THREADS) \
	--build-threads $(THREADS) --timescale 1ns/1ps -v $(KIT_MODELS) $(addprefix -v ,$(MACRO_MODELS))

.PHONY: xcheck-sim
xcheck-sim: $(KIT_MODELS)
	@mkdir -p $(XCHECK_DIR)
	@status=0; $(POPPY) $(POPPY_FLAGS) $(RTL_FILES) $(XCHECK_BENCH) > $(XCHECK_DIR)/rtl.log 2>&1 || status=$$?; \
		echo "simulator exit $$status" >> $(XCHECK_DIR)/rtl.log
	@status=0; $(POPPY) $(POPPY_FLAGS) $(CHECK_NETLIST) $(XCHECK_BENCH) > $(XCHECK_DIR)/netlist.log 2>&1 || status=$$?; \
		echo "simulator exit $$status" >> $(XCHECK_DIR)/netlist.log

# RANDOM START RUNS
# Every testbench run starts the design from a random two-state value in each register
# and memory, once for each seed. A run passes on exit 0 with BENCH PASS as its last line.
RANDOM_SEEDS ?= 1 2
RANDOM_DIR := $(CHECK_DIR)/random_start
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
BENCH_DEFINES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines") or []))')
CLOCK_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

.PHONY: random-start
random-start:
	@mkdir -p $(RANDOM_DIR)
	@test -n "$(BENCH_RUNS)" || { echo "no testbench runs in $(DESIGN_JSON)"; exit 1; }
	@status=0; for test in $(BENCH_RUNS); do for seed in $(RANDOM_SEEDS); do \
		log=$(RANDOM_DIR)/$$test.$$seed.log; result=0; \
		$(POPPY) sim --top $(BENCH_TOP) --seed $$seed --threads $(THREADS) --build-threads $(THREADS) \
			--two-state=random:$$seed --two-state-module $(DESIGN_TOP) \
			$(addprefix +define+,$(BENCH_DEFINES)) \
			$(RTL_FILES) $(addprefix -v ,$(MACRO_MODELS)) tb/scan_clock_gates.sv $(BENCH_FILES) \
			+test=$$test +period_ns=$(CLOCK_PERIOD_NS) > $$log 2>&1 || result=$$?; \
		if [ $$result -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|assertion failed' $$log; then \
			echo "PASS $$test seed $$seed"; \
		else \
			echo "FAIL $$test seed $$seed (exit $$result, $$log)"; grep -m 3 'ERROR\|BENCH FAIL' $$log || true; status=1; \
		fi; \
	done; done; exit $$status

# LATE FABRIC RESET PATH
# The bench's resets run again with tb/reset_path_delay.sv as a second top, once with the
# fabric reset's path into the core's synchronizer late against the settings request, and
# once with the request's path late. The exit code goes into each log, which the check reads.
RESET_PATH_DIR := $(CHECK_DIR)/reset_path
RESET_PATH_BENCH := tb/reset_path_delay.sv
RESET_PATH_MODES := reset request

.PHONY: reset-path-sim
reset-path-sim:
	@mkdir -p $(RESET_PATH_DIR)
	@for mode in $(RESET_PATH_MODES); do status=0; \
		$(POPPY) sim --top $(BENCH_TOP) --top reset_path_delay --seed 1 --threads $(THREADS) \
		--build-threads $(THREADS) $(addprefix +define+,$(BENCH_DEFINES)) \
		$(RTL_FILES) $(addprefix -v ,$(MACRO_MODELS)) tb/scan_clock_gates.sv $(BENCH_FILES) $(RESET_PATH_BENCH) \
		+test=resets +late_path=$$mode +period_ns=$(CLOCK_PERIOD_NS) > $(RESET_PATH_DIR)/$$mode.log 2>&1 || status=$$?; \
		echo "simulator exit $$status" >> $(RESET_PATH_DIR)/$$mode.log; \
	done
