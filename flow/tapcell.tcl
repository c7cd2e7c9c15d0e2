# Well taps

# Remove the rows in the bands that the M8 straps take, since no rail there could reach M9
source $::env(FLOW_DIR)/floorplan/power_bands.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach band $power_bands {
    lassign $band low high
    if {[$box yMax] > round($low * $dbu) && [$box yMin] < round($high * $dbu)} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "taps: $removed rows removed under the M8 straps"

# Place taps 25 um apart in each row, with rows cut 2 um clear of each macro as its halo
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2
