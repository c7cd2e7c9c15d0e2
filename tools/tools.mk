# Tool commands

# Synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_RUN = SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_TOOL) tools/synth.tcl

# Place and route, through the stock flow
LAYOUT_TOOL ?= $(shell command -v laypnr)
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS)
LAYOUT_ORFS_VARS = OPENROAD_EXE=$(LAYOUT_TOOL)

# Equivalence
EQUIV_TOOL ?= eqcheck
EQUIV_JOB = tools/eqcheck.yaml.in

# Write the reference of the RTL without the scan outputs, which the RTL ties low
# $(1) top, $(2) reference file, $(3) libraries, $(4) sources
equiv_reference = $(SYNTH_TOOL) ref --top $(1) --remove-port scan_out $(addprefix --lib ,$(3)) -o $(2) --findings $(2).found $(4)

# Prove a netlist against that reference; only exit 0 is a pass
# $(1) job file
equiv_prove = $(EQUIV_TOOL) --config $(1)
