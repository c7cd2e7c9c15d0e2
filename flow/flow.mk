# Implementation flow

FLOW_TOP ?= iso_engine
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
FLOW_SDC ?= constraints/func.sdc
FLOW_UTILIZATION := 0.53
# Core outline fixed at RTL freeze, from the 53% starting utilization of commit fe8fe32
FLOW_CORE ?= 178.416 152.55
FLOW_MAX_ASPECT := 1.3
FLOW_HALO := 2.0
FLOW_CHAINS := 8

FLOW_ROOT := $(abspath .)
FLOW_OUT := $(abspath $(FLOW_DIR))
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_HASH = { echo '$(1)'; sha256sum $(2); } | sha256sum

# Kit views
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
FLOW_VT := LVT SLVT
FLOW_MACROS := fakeram7_64x256 fakeram_256x64
FLOW_SLOW_LIBS := $(foreach vt,$(FLOW_VT),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_[0-9]*.lib*)) \
                  $(foreach macro,$(FLOW_MACROS),$(ASAP7_LIB)/$(macro).lib)
FLOW_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(FLOW_MACROS),$(ASAP7)/lef/$(macro).lef)

# Cells kept out: the platform's, and flip-flops without a scan twin and latches.
# Synthesis adds local clock gates of one kind beside those that the RTL instantiates.
FLOW_CLOCK_GATE := ICGx1_ASAP7_75t_L
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# The same list with the kit's hold buffers (HB*xp67) freed, for the repair after global routing.
# The repair after the tree frees them in its own script.
FLOW_WEAK_CELLS := A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
FLOW_DONT_USE_HOLD := $(filter-out *xp*_ASAP7*,$(FLOW_DONT_USE)) $(FLOW_WEAK_CELLS)

# The stock flow, run on the netlist of synthesis
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
       PROJECT_DIR=$(FLOW_ROOT) FLOW_DIR=$(FLOW_OUT) DESIGN_NAME=$(FLOW_TOP) NUM_CORES=$(FLOW_THREADS) \
       WORK_HOME=$(FLOW_OUT)/orfs RESULTS_DIR=$(FLOW_OUT)/orfs/results LOG_DIR=$(FLOW_OUT)/orfs/logs \
       REPORTS_DIR=$(FLOW_OUT)/orfs/reports OBJECTS_DIR=$(FLOW_OUT)/orfs/objects \
       DONT_USE_CELLS="$(FLOW_DONT_USE) SDF* ICG*" $(LAYOUT_ORFS_VARS)
ORFS_RESULTS := $(FLOW_DIR)/orfs/results

# Save a stage's database and DEF under its own name
# $(1) stage folder, $(2) database of the stock flow
define flow_save
	mkdir -p $(FLOW_DIR)/$(1)
	cp $(ORFS_RESULTS)/$(2) $(FLOW_DIR)/$(1)/$(FLOW_TOP).odb
	STAGE_ODB=$(FLOW_DIR)/$(1)/$(FLOW_TOP).odb STAGE_DEF=$(FLOW_DIR)/$(1)/$(FLOW_TOP).def \
	  $(LAYOUT_RUN) flow/write_def.tcl > $(FLOW_DIR)/$(1)/write_def.log 2>&1
endef

.PHONY: synth floorplan gplace place cts global-route route-map route eco final views views-readback signoff-run ci-flow check-floorplan equiv pin-positions flow-clean
FORCE:

# Stamps hold the hash of a stage's inputs and change only when it does
$(FLOW_STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@$(call FLOW_HASH,$(STAMP_SETTINGS),$(STAMP_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

# Synthesis
SYNTH_NETLIST := $(FLOW_DIR)/synth/$(FLOW_TOP).v
$(FLOW_STAMPS)/synth: STAMP_SETTINGS = $(FLOW_TOP) $(FLOW_DONT_USE) $(FLOW_CLOCK_GATE) $(SYNTH_EFFORT)
$(FLOW_STAMPS)/synth: STAMP_INPUTS = $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth
	@echo "flow: synthesis of $(FLOW_TOP)"
	mkdir -p $(@D)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_RESET=rst_n SYNTH_OUT=$(FLOW_OUT)/synth SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_SOURCES="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_LIBS="$(FLOW_SLOW_LIBS)" SYNTH_LEFS="$(FLOW_LEFS)" \
	  SYNTH_RC=$(ASAP7)/setRC.tcl SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_CLOCK_GATE=$(FLOW_CLOCK_GATE) \
	  $(SYNTH_RUN) > $(FLOW_DIR)/synth/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }
	mkdir -p $(FLOW_DIR)/results && cp $@ $(FLOW_DIR)/results/synth.v
	@cat $(FLOW_DIR)/synth/units.txt
synth: $(SYNTH_NETLIST)

# Floorplan, macros, pins, taps, power grid and scan flip-flops
FLOORPLAN_DONE := $(FLOW_DIR)/floorplan/$(FLOW_TOP).def
$(FLOW_STAMPS)/floorplan: STAMP_SETTINGS = $(FLOW_UTILIZATION) $(FLOW_MAX_ASPECT) $(FLOW_HALO) $(FLOW_CORE)
$(FLOW_STAMPS)/floorplan: STAMP_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk flow/floorplan.py \
  flow/tapcell.tcl flow/pdn.tcl flow/pdn_pin_edges.tcl flow/scan_swap.tcl tools/tools.mk
$(FLOW_STAMPS)/floorplan: $(SYNTH_NETLIST)
$(FLOORPLAN_DONE): $(FLOW_STAMPS)/floorplan
	@echo "flow: floorplan"
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) --tracks $(ASAP7)/openRoad/make_tracks.tcl \
	  --out $(FLOW_DIR)/floorplan \
	  --utilization $(FLOW_UTILIZATION) --max-aspect $(FLOW_MAX_ASPECT) --halo $(FLOW_HALO) --core $(FLOW_CORE)
	$(ORFS) do-yosys do-1_synth
	$(ORFS) do-floorplan
	$(call flow_save,floorplan,2_floorplan.odb)
floorplan: $(FLOORPLAN_DONE)

# Global placement with the scan chains stitched and the spare cells added
GPLACE_DONE := $(FLOW_DIR)/gplace/$(FLOW_TOP).def
$(FLOW_STAMPS)/gplace: STAMP_INPUTS = $(FLOORPLAN_DONE) $(FLOW_DIR)/floorplan/lane_spans.tcl $(FLOW_SDC) flow/config.mk \
  flow/parasitics.tcl flow/scan_stitch.tcl flow/scan_enable_free.tcl flow/place_prepare.tcl flow/root_gates.tcl flow/lane_regions.tcl \
  flow/place_finish.tcl flow/channel_cells.tcl flow/spares.tcl flow/pins_fixed.tcl flow/pin_positions.tcl
$(FLOW_STAMPS)/gplace: $(FLOORPLAN_DONE)
$(GPLACE_DONE): $(FLOW_STAMPS)/gplace
	@echo "flow: global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_save,gplace,3_3_place_gp.odb)
gplace: $(GPLACE_DONE)

# Detailed placement, its timing at the slow corner and a picture
PLACE_DONE := $(FLOW_DIR)/place/report.txt
$(FLOW_STAMPS)/place: STAMP_INPUTS = $(GPLACE_DONE) flow/config.mk flow/report_place.tcl flow/save_image.tcl
$(FLOW_STAMPS)/place: $(GPLACE_DONE)
$(PLACE_DONE): $(FLOW_STAMPS)/place
	@echo "flow: detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp
	$(call flow_save,place,3_5_place_dp.odb)
	IMAGE_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(FLOW_DIR)/place/$(FLOW_TOP).def IMAGE_PNG=$(FLOW_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/save_image.tcl > $(FLOW_DIR)/place/image.log 2>&1
	REPORT_LIBS="$(FLOW_SLOW_LIBS)" REPORT_ODB=$(FLOW_DIR)/place/$(FLOW_TOP).odb REPORT_SDC=$(FLOW_SDC) PLATFORM_DIR=$(ASAP7) \
	  $(LAYOUT_RUN) flow/report_place.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
place: $(PLACE_DONE)
	$(call check_floorplan,$(FLOW_DIR)/place/$(FLOW_TOP).def)
	@grep '^report:\|^worst slack\|^tns\|^Design area' $(PLACE_DONE)

# Libraries of each corner, standard cells before macros
# $(1) corner as the kit names it
flow_libs = $(foreach vt,$(FLOW_VT),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_[0-9]*.lib*)) \
            $(foreach macro,$(FLOW_MACROS),$(ASAP7_LIB)/$(macro).lib)

# Report a stage at one corner in a session of its own
# $(1) stage folder, $(2) corner, $(3) corner as the kit names it, $(4) SPEF, or empty for estimates
define flow_report
	REPORT_CORNER=$(2) REPORT_LIBS="$(call flow_libs,$(3))" REPORT_ODB=$(FLOW_DIR)/$(1)/$(FLOW_TOP).odb REPORT_SDC=$(FLOW_SDC) \
	  REPORT_SPEF=$(4) PLATFORM_DIR=$(ASAP7) $(LAYOUT_RUN) flow/report_stage.tcl > $(FLOW_DIR)/$(1)/report_$(2).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1)/report_$(2).log; exit 1; }
endef
ORFS_LOGS := $(FLOW_DIR)/orfs/logs

# Clock tree, its memory pins and small gated clocks, and repair at both corners
CTS_DONE := $(FLOW_DIR)/cts/report.txt
$(FLOW_STAMPS)/cts: STAMP_INPUTS = $(FLOW_DIR)/place/$(FLOW_TOP).def $(FLOW_SDC) flow/config.mk flow/parasitics.tcl \
  flow/cts_prepare.tcl flow/cts_memories.tcl flow/scan_reorder.tcl flow/cts_finish.tcl flow/report_stage.tcl flow/spare_use.tcl \
  tools/tools.mk
$(FLOW_STAMPS)/cts: $(PLACE_DONE)
$(CTS_DONE): $(FLOW_STAMPS)/cts
	@echo "flow: clock tree"
	$(ORFS) do-3_place do-3_place.sdc do-cts
	$(call flow_save,cts,4_cts.odb)
	$(call flow_report,cts,slow,SS,)
	$(call flow_report,cts,fast,FF,)
	$(call flow_report,cts,typical,TT,)
	grep -h '^clock tree:' $(ORFS_LOGS)/4_1_cts.log > $@.new
	grep -h '^report:' $(FLOW_DIR)/cts/report_slow.log $(FLOW_DIR)/cts/report_fast.log $(FLOW_DIR)/cts/report_typical.log >> $@.new
	mv $@.new $@
cts: $(CTS_DONE)
	@cat $(CTS_DONE)

# Global routing with repair on its parasitics, and its congestion
GRT_DONE := $(FLOW_DIR)/grt/report.txt
# The settings are private, or the stamps of placement and the clock tree would take them in as
# prerequisites and change with the target that builds them.
$(FLOW_STAMPS)/grt: private STAMP_SETTINGS = $(FLOW_DONT_USE_HOLD)
$(FLOW_STAMPS)/grt: STAMP_INPUTS = $(FLOW_DIR)/cts/$(FLOW_TOP).def $(FLOW_SDC) flow/config.mk flow/parasitics.tcl flow/global_route.tcl \
  tools/tools.mk
$(FLOW_STAMPS)/grt: $(CTS_DONE)
$(GRT_DONE): $(FLOW_STAMPS)/grt
	@echo "flow: global routing"
	rm -f $(FLOW_DIR)/orfs/reports/congestion*.rpt
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_HOLD) SDF* ICG*" do-5_1_grt
	$(call flow_save,grt,5_1_grt.odb)
	grep -A14 'Final congestion report' $(ORFS_LOGS)/5_1_grt.log | tail -13 > $@.new
	grep -h 'Total wirelength\|overflow\|GRT-0018' $(ORFS_LOGS)/5_1_grt.log | tail -4 >> $@.new
	grep -h 'Inserted .* hold buffers\|Inserted .* buffers\|Resized .* instances' $(ORFS_LOGS)/5_1_grt.log >> $@.new || true
	mv $@.new $@
global-route: $(GRT_DONE)
	@cat $(GRT_DONE)

# Congestion map of global routing over the macros, with the nets on the edges over capacity and those
# that cross column B. ROUTE_MAP_RUN names the run in the picture.
ROUTE_MAP_RUN ?= $(FLOW_TOP)
route-map: $(GRT_DONE)
	@echo "flow: congestion map of $(FLOW_DIR)/grt"
	STAGE_ODB=$(FLOW_DIR)/grt/$(FLOW_TOP).odb STAGE_GUIDES=$(FLOW_DIR)/grt/route.guide \
	  $(LAYOUT_RUN) flow/write_guides.tcl > $(FLOW_DIR)/grt/write_guides.log 2>&1 || { tail -5 $(FLOW_DIR)/grt/write_guides.log; exit 1; }
	$(PICTURE_PYTHON) scripts/route_map.py --def $(FLOW_DIR)/grt/$(FLOW_TOP).def $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(FLOW_LEFS))) \
	  --guides $(FLOW_DIR)/grt/route.guide --congestion $(FLOW_DIR)/orfs/reports/congestion.rpt --grt-log $(ORFS_LOGS)/5_1_grt.log \
	  --floorplan $(FLOW_DIR)/floorplan/floorplan.json --run $(ROUTE_MAP_RUN) \
	  --text $(FLOW_DIR)/grt/route_map.txt --png $(FLOW_DIR)/grt/route_map.png
	@grep -h '^Edges over capacity\|^Crossings' $(FLOW_DIR)/grt/route_map.txt

# Detailed routing and filler cells
ROUTE_DONE := $(FLOW_DIR)/route/$(FLOW_TOP).def
$(FLOW_STAMPS)/route: STAMP_INPUTS = $(FLOW_DIR)/grt/$(FLOW_TOP).def flow/config.mk
$(FLOW_STAMPS)/route: $(GRT_DONE)
$(ROUTE_DONE): $(FLOW_STAMPS)/route
	@echo "flow: detailed routing"
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_save,route,5_route.odb)
route: $(ROUTE_DONE)
	@grep -h 'violations\|DRT-0199\|Total wire length =' $(ORFS_LOGS)/5_2_route.log | tail -4

# Timing repair on the routed database, timed on its own extraction at the slow and fast corners.
# Only new and resized cells move, and only their nets are routed again. Sign-off is to keep the 8 ps hold
# uncertainty again in hand. Its extraction read register ends near the aim up to 6.7 ps and memory inputs
# up to 8.2 ps under the flow's in gap-1 to gap-3, so hold is aimed 15 ps past the constraints, and 17 ps
# at the memories, whose hold uncertainty of 8 ps is raised to 10 ps for the repair.
ECO_DONE := $(FLOW_DIR)/eco/$(FLOW_TOP).def
ECO_HOLD_MARGIN := 15
ECO_MEMORY_HOLD_UNCERTAINTY := 10
ECO_SETUP_MARGIN := 0
ECO_ROUNDS := 3
# The settings are private, since the route stamp would inherit them as a prerequisite.
$(FLOW_STAMPS)/eco: private STAMP_SETTINGS = $(ECO_HOLD_MARGIN) $(ECO_MEMORY_HOLD_UNCERTAINTY) $(ECO_SETUP_MARGIN) $(ECO_ROUNDS) $(FLOW_DONT_USE_HOLD)
$(FLOW_STAMPS)/eco: STAMP_INPUTS = $(ROUTE_DONE) $(FLOW_SDC) flow/eco.tcl tools/tools.mk tools/route_check.tcl
$(FLOW_STAMPS)/eco: $(ROUTE_DONE)
$(ECO_DONE): $(FLOW_STAMPS)/eco
	@echo "flow: timing repair on the routed database"
	rm -rf $(FLOW_DIR)/eco && mkdir -p $(FLOW_DIR)/eco
	ECO_ODB=$(FLOW_DIR)/route/$(FLOW_TOP).odb ECO_OUT=$(FLOW_DIR)/eco/$(FLOW_TOP).odb ECO_DIR=$(FLOW_DIR)/eco \
	  ECO_SLOW_LIBS="$(call flow_libs,SS)" ECO_FAST_LIBS="$(call flow_libs,FF)" ECO_SDC=$(FLOW_SDC) \
	  ECO_RCX_RULES=$(ASAP7)/rcx_patterns.rules ECO_DONT_USE="$(FLOW_DONT_USE_HOLD) SDF* ICG*" \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MEMORY_HOLD_UNCERTAINTY=$(ECO_MEMORY_HOLD_UNCERTAINTY) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) \
	  $(LAYOUT_RUN) flow/eco.tcl > $(FLOW_DIR)/eco/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco/eco.log; exit 1; }
	STAGE_ODB=$(FLOW_DIR)/eco/$(FLOW_TOP).odb STAGE_DEF=$@.new $(LAYOUT_RUN) flow/write_def.tcl > $(FLOW_DIR)/eco/write_def.log 2>&1
	grep -h '^eco:' $(FLOW_DIR)/eco/eco.log > $(FLOW_DIR)/eco/report.txt
	mv $@.new $@
eco: $(ECO_DONE)
	@cat $(FLOW_DIR)/eco/report.txt

# Final database, netlist, DEF, parasitics and GDS, with timing at each corner on the extracted parasitics.
# The stock final steps read the routed database from 5_route.odb, so the repaired one takes its place.
FINAL_DONE := $(FLOW_DIR)/final/report.txt
FLOW_RESULTS := $(FLOW_DIR)/results
$(FLOW_STAMPS)/final: STAMP_INPUTS = $(ECO_DONE) $(FLOW_SDC) flow/config.mk flow/report_stage.tcl flow/spare_use.tcl \
  flow/save_image.tcl
$(FLOW_STAMPS)/final: $(ECO_DONE)
$(FINAL_DONE): $(FLOW_STAMPS)/final
	@echo "flow: final database and GDS"
	cp $(FLOW_DIR)/eco/$(FLOW_TOP).odb $(ORFS_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	mkdir -p $(FLOW_DIR)/final $(FLOW_RESULTS)
	cp $(ORFS_RESULTS)/6_final.odb $(FLOW_DIR)/final/$(FLOW_TOP).odb
	cp $(ORFS_RESULTS)/6_final.def $(FLOW_DIR)/final/$(FLOW_TOP).def
	cp $(ORFS_RESULTS)/6_final.def $(FLOW_RESULTS)/final.def
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_RESULTS)/final.gds
	cp $(ORFS_RESULTS)/6_final.v $(FLOW_RESULTS)/final.v
	cp $(ORFS_RESULTS)/6_final.spef $(FLOW_RESULTS)/final.spef
	$(call flow_report,final,slow,SS,$(ORFS_RESULTS)/6_final.spef)
	$(call flow_report,final,fast,FF,$(ORFS_RESULTS)/6_final.spef)
	$(call flow_report,final,typical,TT,$(ORFS_RESULTS)/6_final.spef)
	IMAGE_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(FLOW_DIR)/final/$(FLOW_TOP).def IMAGE_PNG=$(FLOW_DIR)/route.png IMAGE_WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/save_image.tcl > $(FLOW_DIR)/final/image.log 2>&1
	grep -h '^report:' $(FLOW_DIR)/final/report_slow.log $(FLOW_DIR)/final/report_fast.log $(FLOW_DIR)/final/report_typical.log > $@.new
	grep -h 'Design area' $(ORFS_LOGS)/6_report.log | tail -1 >> $@.new
	mv $@.new $@
final: $(FINAL_DONE)
	@cat $(FINAL_DONE)

# Hand-off views of the routed block: GDS, abstract, timing models, netlist, parasitics and constraints
# The timing models are written from the constraints without set_driving_cell, because the model writer
# otherwise counts the clock port's driving cell into every arc. Each corner has a session of its own, since
# with both loaded the fast model gets the slow clock-to-output. The scan shift models carry the arcs of
# scan_en, which function mode holds at 0.
VIEWS_DIR := build/views
VIEWS_DONE := $(FLOW_DIR)/views/checks.txt
VIEWS_SDC := $(VIEWS_DIR)/$(FLOW_TOP)_model.sdc
VIEWS_SHIFT_SDC := $(VIEWS_DIR)/$(FLOW_TOP)_shift_model.sdc
VIEWS_INPUTS := $(FLOW_DIR)/final/$(FLOW_TOP).odb $(addprefix $(FLOW_RESULTS)/final.,gds v spef)
VIEWS_FLOORPLAN := $(FLOW_DIR)/floorplan/floorplan.json
VIEWS_SOURCE := $(FLOW_DIR)/views/source.txt

# Run one step of flow/views.tcl, its log in $(FLOW_DIR)/views
# $(1) step, $(2) log, $(3) libraries, $(4) constraints, $(5) corner
define views_step
	VIEWS_STEP=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(FLOW_DIR)/final/$(FLOW_TOP).odb VIEWS_SPEF=$(FLOW_RESULTS)/final.spef \
	  VIEWS_LIBS="$(3)" VIEWS_SDC=$(4) VIEWS_CORNER=$(5) VIEWS_FLOORPLAN=$(VIEWS_FLOORPLAN) VIEWS_CONFIG=flow/config.mk \
	  $(LAYOUT_RUN) flow/views.tcl > $(FLOW_DIR)/views/$(2).log 2>&1 || status=$$?; \
	  grep -h '^views:' $(FLOW_DIR)/views/$(2).log || true; \
	  if [ $${status:-0} -ne 0 ]; then tail -5 $(FLOW_DIR)/views/$(2).log; exit 1; fi
endef

$(FLOW_STAMPS)/views: STAMP_INPUTS = $(VIEWS_INPUTS) $(FLOW_SDC) constraints/shift.sdc $(VIEWS_FLOORPLAN) flow/config.mk flow/views.tcl
$(FLOW_STAMPS)/views: $(FINAL_DONE)
$(VIEWS_DONE): $(FLOW_STAMPS)/views
	@echo "flow: hand-off views"
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/views
	cp $(FLOW_RESULTS)/final.gds $(VIEWS_DIR)/$(FLOW_TOP).gds
	cp $(FLOW_RESULTS)/final.v $(VIEWS_DIR)/$(FLOW_TOP).v
	cp $(FLOW_RESULTS)/final.spef $(VIEWS_DIR)/$(FLOW_TOP).spef
	{ echo "# $(FLOW_SDC) without set_driving_cell, written by flow/flow.mk for the timing models"; \
	  grep -v '^[[:space:]]*set_driving_cell' $(FLOW_SDC); } > $(VIEWS_SDC)
	{ echo "# constraints/shift.sdc without set_driving_cell, written by flow/flow.mk for the timing models"; \
	  grep -v '^[[:space:]]*set_driving_cell' constraints/shift.sdc; } > $(VIEWS_SHIFT_SDC)
	@$(call views_step,abstract,abstract,$(call flow_libs,SS),$(FLOW_SDC),)
	@$(call views_step,shift,shift,$(call flow_libs,SS),constraints/shift.sdc,)
	@$(call views_step,timing,timing_ss,$(call flow_libs,SS),$(VIEWS_SDC),ss)
	@$(call views_step,timing,timing_ff,$(call flow_libs,FF),$(VIEWS_SDC),ff)
	@$(call views_step,timing,timing_shift_ss,$(call flow_libs,SS),$(VIEWS_SHIFT_SDC),shift_ss)
	@$(call views_step,timing,timing_shift_ff,$(call flow_libs,FF),$(VIEWS_SHIFT_SDC),shift_ff)
	@$(call views_step,check,check,,,)
	{ echo "commit $$(git rev-parse HEAD)"; echo "changed $$(git status --porcelain --untracked-files=no | wc -l)"; } > $(VIEWS_SOURCE)
	grep -h '^views:' $(FLOW_DIR)/views/check.log > $@.new
	mv $@.new $@
views: $(VIEWS_DONE)
	@cat $(VIEWS_DONE)

# Read the views back as a chip top would, in both modes at both corners, and compare the model with the block timed
# flat from the views' own netlist and parasitics. The kit's cell libraries stand in for the cells and
# macros that the RTL instantiates when its ports are listed.
READBACK_DIR ?= $(FLOW_DIR)/views/readback

# Run one step of flow/views_readback.tcl, its log in $(READBACK_DIR)
# $(1) step, $(2) mode, $(3) corner, $(4) libraries
READBACK_SDC_func := $(FLOW_SDC)
READBACK_SDC_shift := constraints/shift.sdc
define readback_step
	READBACK_STEP=$(1) READBACK_MODE=$(2) READBACK_CORNER=$(3) READBACK_LIBS="$(4)" READBACK_DIR=$(READBACK_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	  READBACK_LEFS="$(FLOW_LEFS)" READBACK_TECH_LEF=$(firstword $(FLOW_LEFS)) READBACK_SDC=$(READBACK_SDC_$(2)) \
	  READBACK_MODES="func shift" READBACK_CORNERS="ss ff" \
	  $(LAYOUT_RUN) flow/views_readback.tcl > $(READBACK_DIR)/$(1)$(if $(2),_$(2)_$(3)).log 2>&1 || status=$$?; \
	  grep -h '^readback:' $(READBACK_DIR)/$(1)$(if $(2),_$(2)_$(3)).log || true; \
	  if [ $${status:-0} -ne 0 ]; then tail -5 $(READBACK_DIR)/$(1)$(if $(2),_$(2)_$(3)).log; exit 1; fi
endef

views-readback: $(VIEWS_DONE)
	@echo "flow: read-back of the views in $(VIEWS_DIR)"
	rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	yosys -q -l $(READBACK_DIR)/ports.log -p "read_liberty -lib $(call flow_libs,SS); read_slang --ignore-assertions $(FLOW_RTL) --top $(FLOW_TOP); \
	  tee -q -o $(READBACK_DIR)/rtl_ports.txt portlist $(FLOW_TOP)"
	@$(call readback_step,block,func,ss,$(call flow_libs,SS))
	@$(call readback_step,block,func,ff,$(call flow_libs,FF))
	@$(call readback_step,block,shift,ss,$(call flow_libs,SS))
	@$(call readback_step,block,shift,ff,$(call flow_libs,FF))
	@$(call readback_step,top,func,ss,$(call flow_libs,SS))
	@$(call readback_step,top,func,ff,$(call flow_libs,FF))
	@$(call readback_step,top,shift,ss,$(call flow_libs,SS))
	@$(call readback_step,top,shift,ff,$(call flow_libs,FF))
	@$(call readback_step,compare,,,)

# Every stage to GDS, then the whole sign-off run on the result
SIGNOFF_OUT ?= build/signoff/iso_engine
SIGNOFF_ARGS ?= -j $(FLOW_THREADS)
signoff-run: $(FINAL_DONE) $(SYNTH_NETLIST)
	@echo "flow: sign-off of $(FLOW_RESULTS)/final.def"
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# Hold a placed DEF to the floorplan and scan plan
# $(1) DEF
define check_floorplan
	python3 scripts/check_floorplan.py --def $(1) --floorplan $(FLOW_DIR)/floorplan/floorplan.json --config flow/config.mk \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(FLOW_LEFS))) --utilization $(FLOW_UTILIZATION) \
	  --max-aspect $(FLOW_MAX_ASPECT) --halo $(FLOW_HALO) --chains $(FLOW_CHAINS)
endef

# Continuous integration: through global placement, failing on open timing, loose constraints, bad macros and floating supplies
CI_PLACED_DEF := $(GPLACE_DONE)
ci-flow: $(GPLACE_DONE)
	@echo "flow: checks of the global placement"
	for mode in func shift; do \
	  status=0; \
	  CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc CHECK_LIBS="$(FLOW_SLOW_LIBS)" \
	  CHECK_ODB=$(FLOW_DIR)/gplace/$(FLOW_TOP).odb CHECK_DIR=$(FLOW_DIR)/gplace PLATFORM_DIR=$(ASAP7) \
	    $(LAYOUT_RUN) flow/ci_checks.tcl > $(FLOW_DIR)/gplace/checks_$$mode.log 2>&1 || status=$$?; \
	  grep '^check:' $(FLOW_DIR)/gplace/checks_$$mode.log || true; \
	  if [ $$status -ne 0 ]; then tail -5 $(FLOW_DIR)/gplace/checks_$$mode.log; exit 1; fi; \
	done

check-floorplan: $(GPLACE_DONE)
	$(call check_floorplan,$(GPLACE_DONE))

# Equivalence of the last netlist of the CI flow with the RTL
# EQUIV_STAGE=final proves the final netlist instead.
EQUIV_STAGE ?= gplace
EQUIV_DIR := $(FLOW_DIR)/equiv$(if $(filter-out gplace,$(EQUIV_STAGE)),_$(EQUIV_STAGE))
FLOW_COMMA := ,
FLOW_LIB_LIST = $(subst ' ','$(FLOW_COMMA) ',$(patsubst %,'%',$(FLOW_SLOW_LIBS)))
equiv: $(if $(filter final,$(EQUIV_STAGE)),$(FINAL_DONE),$(GPLACE_DONE))
	@echo "flow: equivalence of the $(EQUIV_STAGE) netlist with the RTL"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	STAGE_ODB=$(FLOW_DIR)/$(EQUIV_STAGE)/$(FLOW_TOP).odb STAGE_NETLIST=$(EQUIV_DIR)/inputs/netlist.v \
	  $(LAYOUT_RUN) flow/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	$(call equiv_reference,$(FLOW_TOP),$(EQUIV_DIR)/inputs/reference.v,$(FLOW_SLOW_LIBS),$(FLOW_RTL)) > $(EQUIV_DIR)/reference.log 2>&1
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/inputs/stages
	sed -e 's|@TOP@|$(FLOW_TOP)|g' -e "s|@LIBS@|$(FLOW_LIB_LIST)|" -e 's|@THREADS@|$(FLOW_THREADS)|' \
	  $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))"; status=0; $(call equiv_prove,job.yaml) > prove.log 2>&1 || status=$$?; \
	  tail -5 prove.log; exit $$status

# Pin positions of a released layout into flow/pin_positions.tcl, which the pin hook places ahead of the
# pin placer. PINS_ODB names the release's final database and PINS_RELEASE the release, for the header.
PINS_RELEASE ?= release 1.1
pin-positions:
	@test -n "$(PINS_ODB)" || { echo "flow: pin-positions needs PINS_ODB=FILE"; exit 2; }
	PINS_ODB=$(PINS_ODB) PINS_OUT=flow/pin_positions.tcl PINS_RELEASE="$(PINS_RELEASE)" \
	  $(LAYOUT_RUN) flow/write_pin_positions.tcl 2>&1 | grep '^pin positions:'

flow-clean:
	rm -rf $(FLOW_DIR)
