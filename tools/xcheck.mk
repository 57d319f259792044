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
