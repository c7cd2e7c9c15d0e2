# Workload power

POWER_NETLIST = $(or $(NETLIST),$(SYNTH_NETLIST))
POWER_OUT = $(or $(OUT),build/power)
POWER_THREADS ?= 3
POWER_SIM ?= tools/power_sim.sh
POWER_TIMER ?= sta

.PHONY: power

# Measure idle, typical and full load on a netlist, with parasitics when SPEF is given, and split
# each by root clock gate branch and by cell group
power: $(POWER_NETLIST)
	@test -n "$(POWER_NETLIST)" || { echo "make: power needs NETLIST=FILE"; exit 2; }
	@echo "make: workload power of $(POWER_NETLIST)"
	status=0; $(PYTHON) scripts/power_workloads.py --netlist $(POWER_NETLIST) $(if $(SPEF),--spef $(SPEF)) \
	  --out $(POWER_OUT) --threads $(POWER_THREADS) --simulator $(POWER_SIM) --timer $(POWER_TIMER) || status=$$?; \
	$(PYTHON) scripts/power_breakdown.py --netlist $(POWER_NETLIST) --reports $(POWER_OUT) \
	  --out $(POWER_OUT)/branches.txt > $(POWER_OUT)/branches.log || status=1; \
	tail -n 8 $(POWER_OUT)/branches.txt; exit $$status
