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

.PHONY: ci model-test cases-check function early picture shares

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
ci: model-test cases-check function ci-flow shares equiv early check-floorplan
	@echo "make: ci done"

# Small layout picture for the README, drawn from the placed DEF
doc/layout.png: $(PLACE_DONE) flow/save_image.tcl
	IMAGE_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(FLOW_DIR)/place/$(FLOW_TOP).def IMAGE_PNG=$@ IMAGE_WIDTH=420 IMAGE_DENSITY=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/save_image.tcl > $(FLOW_DIR)/place/picture.log 2>&1
picture: doc/layout.png
