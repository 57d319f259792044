SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# DESIGN
BUILD ?= build/waterbuck_mcp
BUILD_ABS = $(abspath $(BUILD))
CONFIG := signoff/waterbuck_mcp.toml
THREADS ?= 4
DESIGN_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS = $(wildcard tb/macros/*.v)
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: help
help:
	@echo "targets: cases lint bench synth floorplan scan gpl place checks floorplan-check equiv early views views-check own-checks random-start power paths lane-size ci signoff"

# VECTORS AND RTL
.PHONY: cases lint bench
cases:
	python3 model/gen_cases.py

lint:
	verilator --lint-only -Wall --top-module $(DESIGN_TOP) lint/waterbuck_mcp.vlt $(RTL_FILES) $(addprefix -v ,$(MACRO_MODELS)) -v tb/scan_clock_gates.sv

bench:
	signoff run $(CONFIG) -j $(THREADS) --only design,bench --out $(BUILD)/signoff_bench

# FLOW
include tools/tools.mk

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
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# SIGN-OFF
.PHONY: early ci
early: $(PLACED_ODB)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

ci:
	bash .ci/run

include mk/checks.mk
include mk/reports.mk
