# Global routing set-up

# Derate M6 by 15% and M7 by a fifth, in place of the platform's quarter on every layer. Above the memory
# columns these two alone carry the crossing wires, and on M6 the via stacks under the M9 straps take further
# tracks, which the detailed router was found to leave free at a fifth.
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.20

# Give the repair that follows global routing the same hold options as the one after the tree. The
# stock stage passes its repair no options, so its helper is wrapped here.
rename ::repair_timing_helper ::stock_repair_timing_helper
proc ::repair_timing_helper {args} { ::stock_repair_timing_helper {*}$::env(LAYOUT_HOLD_ARGS) {*}$args }
