# Clock tree, scan shift and reset checks

CHECKS_OUT ?= build/checks
CHECKS_THREADS ?= 4

include tools/checks_sim.mk

# List a corner's libraries, standard cells before macros.
# The macros have a single typical view, which serves at every corner.
# $(1) corner as the kit names it
checks_libs = $(foreach vt,$(FLOW_VT),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_[0-9]*.lib*)) \
              $(foreach macro,$(FLOW_MACROS),$(ASAP7_LIB)/$(macro).lib)
CHECKS_CELL_LIBS = $(filter-out $(addprefix %/,$(addsuffix .lib,$(FLOW_MACROS))),$(call checks_libs,SS))
CHECKS_MODELS = tb/models/*.sv

.PHONY: clock-tree scan-shift reset-xcheck bench-netlist bench-three-lanes check-spares extraction-gap ir-share clock-levels

# Measure insertion delay and skew over the register and macro clock pins, and hold the slew at every
# pin of the clock network to the clock-path limit of each mode's constraints, at every corner and mode.
# The worst 50 pins of the worst corner and mode are written to worst_slew_pins.txt.
# CLOCK_TREE_ODB takes the layout tool's database in place of the DEF. SPEF replaces the estimated
# parasitics, and once one corner has it every corner needs it. CLOCK_TREE_SDC_FUNC and
# CLOCK_TREE_SDC_SHIFT name other constraints for the two modes.
CLOCK_TREE_DEF ?= $(FLOW_DIR)/cts/$(FLOW_TOP).def
CLOCK_TREE_ODB ?=
CLOCK_TREE_SPEF_SS ?=
CLOCK_TREE_SPEF_FF ?=
CLOCK_TREE_SPEF_TT ?=
CLOCK_TREE_SDC_FUNC ?= constraints/func.sdc
CLOCK_TREE_SDC_SHIFT ?= constraints/shift.sdc
clock-tree:
	@echo "make: clock tree of $(or $(CLOCK_TREE_ODB),$(CLOCK_TREE_DEF))"
	$(PYTHON) scripts/clock_tree.py \
	  $(if $(CLOCK_TREE_ODB),--odb $(CLOCK_TREE_ODB),--def $(CLOCK_TREE_DEF) $(addprefix --lef ,$(FLOW_LEFS))) \
	  $(addprefix --liberty ss=,$(call checks_libs,SS)) $(addprefix --liberty ff=,$(call checks_libs,FF)) \
	  $(addprefix --liberty tt=,$(call checks_libs,TT)) $(addprefix --spef ss=,$(CLOCK_TREE_SPEF_SS)) \
	  $(addprefix --spef ff=,$(CLOCK_TREE_SPEF_FF)) $(addprefix --spef tt=,$(CLOCK_TREE_SPEF_TT)) \
	  --mode func=$(CLOCK_TREE_SDC_FUNC) --mode shift=$(CLOCK_TREE_SDC_SHIFT) --rc $(ASAP7)/setRC.tcl \
	  --timer "$(CHECKS_TIMER)" --jobs $(CHECKS_THREADS) --out $(CHECKS_OUT)/clock_tree

# Cells of the clock tree by level and type, and the depth of each root gate's branch
LEVELS_ODB ?= $(FLOW_DIR)/final/$(FLOW_TOP).odb
clock-levels:
	@echo "make: clock tree levels of $(LEVELS_ODB)"
	LEVELS_ODB=$(LEVELS_ODB) $(LAYOUT_RUN) scripts/clock_levels.tcl 2>&1 | grep '^levels:'

# Shift through every chain of the placed design, whose netlist is written from its DEF
# unless SCAN_SHIFT_NETLIST names one
SCAN_SHIFT_DEF ?= $(FLOW_DIR)/place/$(FLOW_TOP).def
SCAN_SHIFT_NETLIST ?=
scan-shift:
	@echo "make: scan shift of $(or $(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DEF))"
	$(PYTHON) scripts/scan_shift.py \
	  $(if $(SCAN_SHIFT_NETLIST),--netlist $(SCAN_SHIFT_NETLIST),--def $(SCAN_SHIFT_DEF) $(addprefix --lef ,$(FLOW_LEFS)) --writer "$(CHECKS_NETLIST_WRITER)") \
	  $(addprefix --liberty ,$(CHECKS_CELL_LIBS)) --models '$(CHECKS_MODELS)' --sdc constraints/shift.sdc \
	  --chains $(FLOW_CHAINS) --simulator "$(CHECKS_SIM)" --out $(CHECKS_OUT)/scan_shift

# Reset the synthesized netlist in four states, or the netlist of the layout that RESET_XCHECK_DEF names
RESET_XCHECK_NETLIST ?= $(SYNTH_NETLIST)
RESET_XCHECK_DEF ?=
reset-xcheck: $(if $(RESET_XCHECK_DEF),,$(RESET_XCHECK_NETLIST))
	@echo "make: four-state reset of $(or $(RESET_XCHECK_DEF),$(RESET_XCHECK_NETLIST))"
	$(PYTHON) scripts/reset_xcheck.py \
	  $(if $(RESET_XCHECK_DEF),--def $(RESET_XCHECK_DEF) $(addprefix --lef ,$(FLOW_LEFS)) --writer "$(CHECKS_NETLIST_WRITER)",--netlist $(RESET_XCHECK_NETLIST)) \
	  $(addprefix --liberty ,$(CHECKS_CELL_LIBS)) --models '$(CHECKS_MODELS)' --sdc constraints/func.sdc \
	  --simulator "$(CHECKS_SIM)" --out $(CHECKS_OUT)/reset_xcheck

# Run every testbench case on the synthesized netlist, or on the one that BENCH_NETLIST names, in four
# states with the clock gates and macros as their own models, so that the bench probes the gate cells
BENCH_NETLIST ?= $(SYNTH_NETLIST)
bench-netlist: $(BENCH_NETLIST)
	@echo "make: testbench on $(BENCH_NETLIST)"
	$(PYTHON) scripts/bench_netlist.py --netlist $(BENCH_NETLIST) \
	  $(addprefix --liberty ,$(CHECKS_CELL_LIBS)) --models '$(CHECKS_MODELS)' \
	  --simulator "$(CHECKS_SIM)" --out $(CHECKS_OUT)/bench_netlist

# Run the three-lane top on the RTL in four states, for every sign-off run and the directed case lane_drops.
# The sign-off bench keeps the design's parameters, so this is the only run of the three-lane engine.
# BENCH_THREE_LANES_CASES names another folder of cases.
BENCH_THREE_LANES_CASES ?= tests/cases
bench-three-lanes:
	@echo "make: testbench of the three-lane engine on the RTL"
	$(PYTHON) scripts/bench_three_lanes.py --simulator "$(CHECKS_SIM)" --cases $(BENCH_THREE_LANES_CASES) \
	  --out $(CHECKS_OUT)/bench_three_lanes

# Hold the unused spare cells of the final layout to the specification's plan, in its DEF and its netlist.
# SPARES_USED names the spares that a metal fix used, separated by commas; no other spare may be used.
SPARES_DEF ?= $(FLOW_RESULTS)/final.def
SPARES_NETLIST ?= $(FLOW_RESULTS)/final.v
SPARES_USED ?=
check-spares:
	@echo "make: spare cells of $(SPARES_DEF) and $(SPARES_NETLIST)"
	$(PYTHON) scripts/check_spares.py --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  --floorplan $(FLOW_DIR)/floorplan/floorplan.json $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(FLOW_LEFS)))

# Hold each rail's static IR drop in the sign-off run to the block's share of the limit
IR_SHARE_DIR ?= $(SIGNOFF_OUT)/ir
ir-share:
	@echo "make: IR drop of $(IR_SHARE_DIR) against the block's share"
	$(PYTHON) scripts/ir_share.py --ir $(IR_SHARE_DIR)

# Slack of every timing end on the flow's own extraction and on sign-off's parasitics, hold at the fast
# corner and setup at the slow one, and the distribution of the difference. GAP_ODB names another routed
# database than the final one, and GAP_SPEF_FF and GAP_SPEF_SS other parasitics. Each corner and each set
# of parasitics has a session of its own, since the port budgets are fixed when the constraints are read.
GAP_ODB ?=
GAP_SPEF_FF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
GAP_SPEF_SS ?= $(SIGNOFF_OUT)/parasitics/SS.spef
GAP_OUT ?= $(CHECKS_OUT)/extraction_gap
GAP_HOLD_AIM ?= 8

# Write one table of end slacks, and its log, to $(GAP_OUT)
# $(1) corner, $(2) corner as the kit names it, $(3) min or max, $(4) SPEF, or empty for the flow's extraction, $(5) table
define gap_slacks
	GAP_CORNER=$(1) GAP_SIDE=$(3) GAP_LIBS="$(call checks_libs,$(2))" GAP_ODB=$(or $(GAP_ODB),$(FLOW_DIR)/final/$(FLOW_TOP).odb) \
	  GAP_SDC=$(FLOW_SDC) GAP_RCX_RULES=$(ASAP7)/rcx_patterns.rules GAP_FLOW_SPEF=$(GAP_OUT)/flow_$(2).spef GAP_SPEF=$(4) \
	  GAP_TABLE=$(GAP_OUT)/$(5).tsv $(LAYOUT_RUN) scripts/end_slacks.tcl > $(GAP_OUT)/$(5).log 2>&1 \
	  || { tail -20 $(GAP_OUT)/$(5).log; exit 1; }
	@grep -h '^end_slacks: .* ends' $(GAP_OUT)/$(5).log
endef

extraction-gap: $(if $(GAP_ODB),,$(FINAL_DONE))
	@echo "make: extraction gap of $(or $(GAP_ODB),$(FLOW_DIR)/final/$(FLOW_TOP).odb)"
	@for spef in $(GAP_SPEF_FF) $(GAP_SPEF_SS); do test -s $$spef || { echo "make: no parasitics in $$spef"; exit 1; }; done
	rm -rf $(GAP_OUT) && mkdir -p $(GAP_OUT)
	$(call gap_slacks,fast,FF,min,,hold_flow)
	$(call gap_slacks,fast,FF,min,$(GAP_SPEF_FF),hold_signoff)
	$(call gap_slacks,slow,SS,max,,setup_flow)
	$(call gap_slacks,slow,SS,max,$(GAP_SPEF_SS),setup_signoff)
	$(PYTHON) scripts/extraction_gap.py --flow $(GAP_OUT)/hold_flow.tsv --signoff $(GAP_OUT)/hold_signoff.tsv \
	  --aim $(GAP_HOLD_AIM) --near 30 --out $(GAP_OUT)/hold.txt
	$(PYTHON) scripts/extraction_gap.py --flow $(GAP_OUT)/setup_flow.tsv --signoff $(GAP_OUT)/setup_signoff.tsv \
	  --out $(GAP_OUT)/setup.txt
