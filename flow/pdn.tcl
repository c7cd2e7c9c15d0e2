# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2, and M9 straps over the whole core as the grid's pins
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 6.9 -pitch 16.2 -offset 4.05

# Lay a VDD and VSS pair of M8 straps in each band kept free of rows.
# A rail under an M8 strap of the other net could not reach M9, which is why those bands have no rows.
source $::env(FLOW_DIR)/floorplan/power_bands.tcl
set width 0.9
set spacing 0.5
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set starts [lmap band $power_bands { expr {([lindex $band 0] + [lindex $band 1] - $spacing) / 2 - $width - $core_bottom} }]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -offset [lindex $starts 0] \
  -pitch [expr {[lindex $starts 1] - [lindex $starts 0]}] -number_of_straps 2 -starts_with POWER

# Join the rails to M9 and M8 to M9 by via stacks.
# V6 and V8 need wider cut pitches than the default to meet the spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macros' M4 supply pins from M9 by via stacks
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
