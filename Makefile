SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# LEVELS
# Release 1.0 (LANES = 2) and the three-lane derivative are hardened from the same RTL.
# LEVEL picks one, and the files of a level other than release 1.0 carry its suffix: the
# design json, the flow settings read over flow/config.mk, the committed views and, where
# the level has one, its own functional constraints.
LEVELS := waterbuck_mcp waterbuck_mcp_l3 waterbuck_mcp_l3_1g25
LEVEL ?= waterbuck_mcp
ifneq ($(words $(filter $(LEVEL),$(LEVELS))),1)
$(error LEVEL is one of $(LEVELS), not "$(LEVEL)")
endif
LEVEL_SUFFIX := $(patsubst waterbuck_mcp%,%,$(LEVEL))
DESIGN_JSON := design$(LEVEL_SUFFIX).json
CONFIG := signoff/$(LEVEL).toml

LEVEL_SETTINGS := $(if $(LEVEL_SUFFIX),flow/config$(LEVEL_SUFFIX).mk)
COMMITTED_VIEWS := views$(LEVEL_SUFFIX)
# A level other than release 1.0 may hold stage scripts of its own in flow$(LEVEL_SUFFIX)/,
# which stand in for flow/'s of the same name. The committed abstract that the settings name
# as PIN_SHAPES_LEF is an input of the stages.
LEVEL_FLOW := $(if $(LEVEL_SUFFIX),$(wildcard flow$(LEVEL_SUFFIX)/*.tcl))
LEVEL_FLOW_INPUTS := $(lastword $(shell sed -n 's/^PIN_SHAPES_LEF *= *//p' flow/config.mk $(LEVEL_SETTINGS)))
# The derivative's top holds the design as u_core, so its instance names start with that.
INSTANCE_PREFIX := $(if $(LEVEL_SUFFIX),u_core.)

# DESIGN
BUILD ?= build/$(LEVEL)
BUILD_ABS = $(abspath $(BUILD))
THREADS ?= 4
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MACRO_MODELS = $(wildcard tb/macros/*.v)
SDC_FUNC := $(firstword $(wildcard constraints/func$(LEVEL_SUFFIX).sdc) constraints/func.sdc)
SDC_SHIFT := constraints/shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# A derivative builds the RTL of design.json under its own top, so its file list must be
# that of design.json with the top added last. A speed grade lists its base level's files,
# each taken from the grade's own RTL folder (rtl$(LEVEL_SUFFIX)/) where a file of that name
# stands there, so that the base level's files stay as they are.
GRADE_BASE_waterbuck_mcp_l3_1g25 := waterbuck_mcp_l3
GRADE_BASE := $(GRADE_BASE_$(LEVEL))
GRADE_RTL := rtl$(LEVEL_SUFFIX)
ifneq ($(GRADE_BASE),)
BASE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design$(patsubst waterbuck_mcp%,%,$(GRADE_BASE)).json"))["files"]))')
GRADE_FILES := $(foreach file,$(BASE_FILES),$(if $(wildcard $(GRADE_RTL)/$(notdir $(file))),$(GRADE_RTL)/$(notdir $(file)),$(file)))
ifneq ($(RTL_FILES),$(GRADE_FILES))
$(error $(DESIGN_JSON) must list the files of the base level's design file, from $(GRADE_RTL)/ where one stands there)
endif
else ifneq ($(LEVEL_SUFFIX),)
BASE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifneq ($(RTL_FILES),$(BASE_FILES) rtl/$(LEVEL).sv)
$(error $(DESIGN_JSON) must list the files of design.json and then rtl/$(LEVEL).sv)
endif
endif

# A speed grade's sign-off compares its footprint with its base level's final DEF, which the
# base level's own stages build first.
ifneq ($(GRADE_BASE),)
.PHONY: grade-base
grade-base:
	$(MAKE) --no-print-directory LEVEL=$(GRADE_BASE) THREADS=$(THREADS) gds
signoff-level: grade-base
endif

.PHONY: help
help:
	@echo "targets: cases lint bench synth floorplan scan gpl place checks floorplan-check equiv mutant-proof early views views-check views-commit own-checks random-start power paths leakage lane-size ci signoff"
	@echo "levels: $(LEVELS) (LEVEL=NAME, default waterbuck_mcp); make signoff without LEVEL signs off each"

# VECTORS AND RTL
.PHONY: cases lint bench
cases:
	python3 model/gen_cases.py

LINT_RULES = $(firstword $(wildcard lint/$(LEVEL).vlt) lint/waterbuck_mcp.vlt)
lint:
	verilator --lint-only -Wall --top-module $(DESIGN_TOP) $(LINT_RULES) $(RTL_FILES) $(addprefix -v ,$(MACRO_MODELS)) -v tb/scan_clock_gates.sv

bench:
	signoff run $(CONFIG) -j $(THREADS) --only design,bench --out $(BUILD)/signoff_bench

# FLOW
include tools/tools.mk
include tools/mutant_proof.mk

# PLACED DESIGN CHECKS
# Constraints matched and complete in both modes, legal macros and connected supplies,
# then the floorplan and scan targets.
PLACED_DEF ?= $(BUILD)/3_gpl.def
PLACED_ODB ?= $(basename $(PLACED_DEF)).odb

.PHONY: checks floorplan-check
checks: $(PLACED_ODB)
	@mkdir -p $(BUILD)/logs
	@status=0; for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
		mode=$$(basename $$sdc .sdc); \
		DEF=$(abspath $(PLACED_DEF)) SDC=$(abspath $$sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -threads $(THREADS) -no_init -no_splash -exit .ci/placed_checks.tcl \
			> $(BUILD)/logs/placed_checks_$$mode.log 2>&1 || status=1; \
		echo "$$mode:"; grep -E '^(PASS|FAIL|    )' $(BUILD)/logs/placed_checks_$$mode.log || status=1; \
	done; exit $$status

floorplan-check: $(PLACED_ODB)
	python3 scripts/check_floorplan.py $(PLACED_DEF) $(addprefix --settings ,flow/config.mk $(LEVEL_SETTINGS))

# COMMITTED VIEWS
# The abstract and the timing models are committed in the level's views folder, which the
# sign-off configuration compares with the views it finds built.
.PHONY: views-commit
views-commit: views
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.lef _ss.lib _ff.lib) $(COMMITTED_VIEWS)/

# SIGN-OFF
.PHONY: early ci
early: $(PLACED_ODB)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

ci:
	bash .ci/run

# Without LEVEL, make signoff takes every level in turn, each with its views and own
# checks. A folder given on the command line would then serve both levels, so it needs
# LEVEL.
SHARED_FOLDERS = $(strip $(foreach name,BUILD SIGNOFF_OUT CHECK_DIR,$(if $(filter command line,$(origin $(name))),$(name))))
.PHONY: signoff
ifeq ($(origin LEVEL),file)
signoff:
	@test -z "$(SHARED_FOLDERS)" || { echo "$(SHARED_FOLDERS) given without LEVEL"; exit 1; }
	@status=0; for level in $(LEVELS); do \
		echo "=== level $$level"; $(MAKE) --no-print-directory LEVEL=$$level signoff || status=1; \
	done; exit $$status
else
signoff: signoff-level
endif

include mk/checks.mk
include mk/reports.mk
