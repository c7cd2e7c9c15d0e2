# Isolation engine

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/iso_engine.toml

include tools/tools.mk
include flow/flow.mk
include scripts/power.mk
include scripts/checks.mk

.PHONY: ci model-test cases-check function early picture shares own-checks signoff release-manifest

# Reference model and its cases
model-test:
	@echo "make: reference model tests"
	$(PYTHON) -m pytest -q model

cases-check:
	@echo "make: regenerating test cases"
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Locked limits, design description, testbench, mutants and coverage
function:
	@echo "make: sign-off function checks"
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Constraints and taps on the placed design
early: $(CI_PLACED_DEF)
	@echo "make: early sign-off on $(CI_PLACED_DEF)"
	$(SIGNOFF) run $(CONFIG) --early $(CI_PLACED_DEF) --out build/signoff/early

# SLVT share and gated share of the synthesized netlist
shares: $(SYNTH_NETLIST)
	@echo "make: cell shares of $(SYNTH_NETLIST)"
	$(PYTHON) scripts/netlist_stats.py $(SYNTH_NETLIST) --json $(FLOW_DIR)/synth/shares.json

# Every check in continuous integration
ci: model-test cases-check bench-three-lanes function ci-flow shares equiv early check-floorplan
	@echo "make: ci done"

# Floorplan picture for the README, drawn from the final DEF
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
doc/layout.png: $(FINAL_DONE) scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(FLOW_RESULTS)/final.def $(addprefix --lef ,$(FLOW_LEFS)) --out $@
picture: doc/layout.png

# Project's own checks on the final layout
FINAL_SPEF = $(FLOW_RESULTS)/final.spef
own-checks: $(FINAL_DONE)
	@echo "make: own checks of $(FLOW_RESULTS)"
	status=0; \
	$(MAKE) --no-print-directory clock-tree CLOCK_TREE_DEF=$(FLOW_RESULTS)/final.def CLOCK_TREE_SPEF_SS=$(FINAL_SPEF) \
	  CLOCK_TREE_SPEF_FF=$(FINAL_SPEF) CLOCK_TREE_SPEF_TT=$(FINAL_SPEF) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(FLOW_RESULTS)/final.v || status=1; \
	$(MAKE) --no-print-directory reset-xcheck RESET_XCHECK_NETLIST=$(FLOW_RESULTS)/final.v || status=1; \
	$(MAKE) --no-print-directory bench-netlist BENCH_NETLIST=$(FLOW_RESULTS)/final.v || status=1; \
	$(MAKE) --no-print-directory bench-three-lanes || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final || status=1; \
	$(MAKE) --no-print-directory power NETLIST=$(FLOW_RESULTS)/final.v SPEF=$(FINAL_SPEF) OUT=build/power/final || status=1; \
	$(MAKE) --no-print-directory shares || status=1; \
	$(call check_floorplan,$(FLOW_RESULTS)/final.def) || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory ir-share || status=1; \
	exit $$status

# Whole sign-off of the final layout, then the own checks; either failing fails
signoff:
	status=0; $(MAKE) --no-print-directory signoff-run || status=1; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# Manifest of the hand-off views, with their commit, sign-off verdict and checks
MANIFEST ?= release/manifest.rst
release-manifest:
	@echo "make: release manifest of $(VIEWS_DIR)"
	$(PYTHON) scripts/release_manifest.py --views $(VIEWS_DIR) --top $(FLOW_TOP) --source $(VIEWS_SOURCE) \
	  --signoff $(SIGNOFF_OUT)/report.json --checks $(VIEWS_DONE) --readback $(READBACK_DIR)/compare.log --out $(MANIFEST)
