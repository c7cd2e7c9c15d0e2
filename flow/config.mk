# Isolation engine layout settings

# Design, with PROJECT_DIR and FLOW_DIR given by flow/flow.mk
export PLATFORM = asap7
export DESIGN_NAME ?= iso_engine
export DESIGN_NICKNAME = $(DESIGN_NAME)
export PROJECT_DIR
export FLOW_DIR
FLOW_HOOKS = $(PROJECT_DIR)/flow

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(FLOW_DIR)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Cells and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Threads
export NUM_CORES ?= 8

# Estimates, with clock wires priced as routed
export LAYER_PARASITICS_FILE = $(FLOW_HOOKS)/parasitics.tcl

# Floorplan from flow/floorplan.py
-include $(FLOW_DIR)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/floorplan/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_HOOKS)/pins_fixed.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_HOOKS)/tapcell.tcl
export PDN_TCL = $(FLOW_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_HOOKS)/pdn_pin_edges.tcl
export POST_FLOORPLAN_TCL = $(FLOW_HOOKS)/scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -random_seed 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/place_prepare.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/place_finish.tcl
export PRE_RESIZE_TCL = $(FLOW_HOOKS)/scan_enable_free.tcl
export TNS_END_PERCENT = 100

# Clock tree
# Leaves are filled up to 64 registers within 60 um, or as far as the 60 ps slew aim allows, each driven by
# the smallest buffer that meets it. Against leaves of 30 registers within 30 um, with the same bounds,
# this took the tree on release 1.1's placement from 940 to 655 buffers and its estimated insertion from
# 312 to 302 ps (tree-1). LAYOUT_CTS_ARGS adds the layout tool's own bounds on skew and slew
# (tools/tools.mk). The memories are taken off the tree and hung back on it 40 ps ahead of the registers'
# mean, which gives their inputs hold and stays inside the specification's skew. The wire to a far net is
# priced at 0.25 ps/um, as the 160 um wire of line buffer 5's clock measured when it was left out.
export PRE_CTS_TCL = $(FLOW_HOOKS)/cts_prepare.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 64 -sink_clustering_max_diameter 60 $(LAYOUT_CTS_ARGS)
export FLOW_CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_L
export FLOW_MEMORY_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export FLOW_MEMORY_BUFFER_DELAY = 36
export FLOW_MEMORY_WIRE_DELAY = 0.25
export FLOW_MEMORY_CLOCK_LEAD = 40
export POST_CTS_TCL = $(FLOW_HOOKS)/cts_finish.tcl

# Repair after the tree, at both corners, against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_HOLD_CELLS = */HB*xp67_ASAP7_75t_L
# Hold repair aims 10 ps past the constraints, because it pads only the ends that miss and detailed
# routing moves them by up to 5 ps; at the memories' clock pins it aims 10 ps further still.
export HOLD_SLACK_MARGIN = 10
export FLOW_MEMORY_HOLD_UNCERTAINTY = 18
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_HOOKS)/global_route.tcl
export OR_SEED = 1
