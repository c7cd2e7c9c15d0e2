# Tool commands

# Synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_RUN = SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_TOOL) tools/synth.tcl

# Place and route, through the stock flow
LAYOUT_TOOL ?= $(shell command -v laypnr)
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS)
LAYOUT_ORFS_VARS = OPENROAD_EXE=$(LAYOUT_TOOL)

# Options of laypnr's own that OpenROAD lacks, passed to the flow through these variables.
# The tree builder spends skew on timing unless -max_skew bounds it, and -max_slew sets its aim at the
# register clock pins. Hold repair with -hold_missed_only pads only the ends that miss the margin.
export LAYOUT_CTS_ARGS = -max_skew 40 -max_slew 60
export LAYOUT_HOLD_ARGS = -hold_missed_only
# Repair on the routed database moves no placed cell and does not place the die again, so that only the
# cells that it adds or resizes move.
export LAYOUT_ECO_ARGS = -skip_cell_moves -skip_placing_again
# The repair stage checks its result with the layout tool's own wiring and rule checks, in this hook.
export LAYOUT_ROUTE_CHECK = $(abspath tools/route_check.tcl)

# Equivalence
EQUIV_TOOL ?= eqcheck
EQUIV_JOB = tools/eqcheck.yaml.in

# Write the reference of the RTL without the scan outputs, which the RTL ties low
# $(1) top, $(2) reference file, $(3) libraries, $(4) sources
equiv_reference = $(SYNTH_TOOL) ref --top $(1) --remove-port scan_out $(addprefix --lib ,$(3)) -o $(2) --findings $(2).found $(4)

# Prove a netlist against that reference; only exit 0 is a pass
# $(1) job file
equiv_prove = $(EQUIV_TOOL) --config $(1)
