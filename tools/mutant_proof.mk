# MUTANT PROOFS
# Each patch in tests/cases/mutants is a mutant of the three-lane level. The target applies
# it to a copy of the RTL under MUTANT_BUILD and proves the copy equal to the RTL at every
# port from reset, and fails unless every mutant is proved. tools/README.rst gives the method.
MUTANTS ?= hlane2_h1_valid_high pred_out_push_unstalled
MUTANT_BUILD ?= build/mutant_proof
MUTANT_EQ_BUDGET ?= 900
MUTANT_FLAGS ?=

.PHONY: mutant-proof
mutant-proof:
	@mkdir -p $(MUTANT_BUILD)
	python3 tools/mutant_proof/run.py --design design_l3.json --cases tests/cases/mutants \
		--build $(MUTANT_BUILD) --threads $(THREADS) --libs $(CHECK_LIBS) \
		--cell-library $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib --macro-libs $(MACRO_LIBS) \
		--macro-models $(MACRO_MODELS) --eq-budget $(MUTANT_EQ_BUDGET) $(MUTANT_FLAGS) $(MUTANTS) \
		2>&1 | tee $(MUTANT_BUILD)/run.log
