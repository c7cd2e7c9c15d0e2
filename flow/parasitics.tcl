# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5, the layer the tree is routed on, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Give the M8 and M9 straps the resistance of the extraction rules, which the platform leaves at 0
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
