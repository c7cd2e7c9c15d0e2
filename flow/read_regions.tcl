# Read register regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/floorplan/power_bands.tcl

# Give the read registers of line buffers 1 to 3 a region beside the memory's read pins. Placed freely,
# they spread up to 85 um from the pins and behind the memories, and the selects of the window's
# multiplexers that they feed follow them there.
foreach index {1 2 3} {
  set macro [$block findInst "u_line_ctrl.g_buffer\\\[$index\\\].u_buffer.u_line"]
  if {$macro eq "NULL"} { error "read regions: no line buffer $index" }
  set macro_box [$macro getBBox]
  set halo [expr {[$macro getHalo] eq "NULL" ? 0 : [[$macro getHalo] xMax]}]

  # Collect the flip-flops whose data input a read pin drives, and the span of those pins
  set members {}
  set low {}
  set high {}
  set edge {}
  foreach term [$macro getITerms] {
    if {![string match rd_out* [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set box [$term getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    set edge [$box xMin]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend members $inst
      }
    }
  }
  set members [lsort -unique $members]
  if {![llength $members]} { error "read regions: no register reads line buffer $index" }

  # Keep the span out of the rows that the supply straps took away
  foreach band $power_bands {
    set band_low [expr {round([lindex $band 0] * $dbu)}]
    set band_high [expr {round([lindex $band 1] * $dbu)}]
    if {$band_low < $high && $band_high > $low} {
      if {$band_low > $low} { set high $band_low } else { set low $band_high }
    }
  }

  # Size the region for the placement density, on the side of the pin edge
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {round($area / $::env(PLACE_DENSITY) / ($high - $low))}]
  if {$edge - [$macro_box xMin] > [$macro_box xMax] - $edge} {
    set box [list [expr {[$macro_box xMax] + $halo}] $low [expr {[$macro_box xMax] + $halo + $width}] $high]
  } else {
    set box [list [expr {[$macro_box xMin] - $halo - $width}] $low [expr {[$macro_box xMin] - $halo}] $high]
  }
  set region [odb::dbRegion_create $block read_$index]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region read_$index]
  foreach inst $members { $group addInst $inst }
  lassign [lmap value $box { expr {double($value) / $dbu} }] west south east north
  puts [format "read regions: line buffer %d, %d registers of %.1f um2 in x %.2f to %.2f, y %.2f to %.2f" \
    $index [llength $members] [expr {$area / $dbu / $dbu}] $west $east $south $north]
}
