# Workload power

POWER_NETLIST = $(or $(NETLIST),$(SYNTH_NETLIST))
POWER_OUT = $(or $(OUT),build/power)
POWER_THREADS ?= 3
POWER_SIM ?= tools/power_sim.sh
POWER_TIMER ?= sta

.PHONY: power repair-buffers

# Measure idle, typical and full load on a netlist, with parasitics when SPEF is given, and split
# each by root clock gate branch and by cell group
power: $(POWER_NETLIST)
	@test -n "$(POWER_NETLIST)" || { echo "make: power needs NETLIST=FILE"; exit 2; }
	@echo "make: workload power of $(POWER_NETLIST)"
	status=0; $(PYTHON) scripts/power_workloads.py --netlist $(POWER_NETLIST) $(if $(SPEF),--spef $(SPEF)) \
	  --out $(POWER_OUT) --threads $(POWER_THREADS) --simulator $(POWER_SIM) --timer $(POWER_TIMER) || status=$$?; \
	$(PYTHON) scripts/power_breakdown.py --netlist $(POWER_NETLIST) --reports $(POWER_OUT) \
	  --out $(POWER_OUT)/branches.txt --cells $(POWER_OUT)/cells.tsv > $(POWER_OUT)/branches.log || status=1; \
	tail -n 8 $(POWER_OUT)/branches.txt; exit $$status

# List the repair buffers of a layout by the net that they were put on, with the stage that added them
# and their power from a run of the power target on the same layout
REPAIR_ODB ?= $(FLOW_DIR)/final/$(FLOW_TOP).odb
REPAIR_STAGES ?= $(FLOW_DIR)
REPAIR_OUT ?= build/repair
repair-buffers:
	@echo "make: repair buffers of $(REPAIR_ODB) with the power in $(POWER_OUT)"
	mkdir -p $(REPAIR_OUT)
	REPAIR_ODB=$(REPAIR_ODB) REPAIR_NETS=$(REPAIR_OUT)/nets.tsv $(LAYOUT_RUN) scripts/repair_buffers.tcl \
	  > $(REPAIR_OUT)/nets.log 2>&1 || { tail -5 $(REPAIR_OUT)/nets.log; exit 1; }
	$(PYTHON) scripts/repair_buffers.py --nets $(REPAIR_OUT)/nets.tsv --cells $(POWER_OUT)/cells.tsv \
	  $(foreach stage,gplace place cts grt eco,--stage $(stage)=$(REPAIR_STAGES)/$(stage)/$(FLOW_TOP).def) \
	  --out $(REPAIR_OUT)/table.txt
