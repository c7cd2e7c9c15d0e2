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

# Floorplan from flow/floorplan.py
-include $(FLOW_DIR)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/floorplan/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_HOOKS)/tapcell.tcl
export PDN_TCL = $(FLOW_HOOKS)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_HOOKS)/scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -random_seed 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_HOOKS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/scan_enable_free.tcl
export PRE_RESIZE_TCL = $(FLOW_HOOKS)/scan_enable_free.tcl
export TNS_END_PERCENT = 100
