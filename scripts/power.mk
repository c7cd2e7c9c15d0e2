# Workload power

POWER_NETLIST = $(or $(NETLIST),$(SYNTH_NETLIST))
POWER_OUT = $(or $(OUT),build/power)
POWER_THREADS ?= 3
POWER_SIM ?= tools/power_sim.sh
POWER_TIMER ?= sta

.PHONY: power

# Measure idle, typical and full load on a netlist, with parasitics when SPEF is given
power: $(POWER_NETLIST)
	@test -n "$(POWER_NETLIST)" || { echo "make: power needs NETLIST=FILE"; exit 2; }
	@echo "make: workload power of $(POWER_NETLIST)"
	$(PYTHON) scripts/power_workloads.py --netlist $(POWER_NETLIST) $(if $(SPEF),--spef $(SPEF)) \
	  --out $(POWER_OUT) --threads $(POWER_THREADS) --simulator $(POWER_SIM) --timer $(POWER_TIMER)
