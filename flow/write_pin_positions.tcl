# Pin positions of a layout

read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write one place_pin line for each signal pin, sorted by name
set lines {}
foreach term [$block getBTerms] {
  if {[[$term getNet] isSpecial]} continue
  set pins [$term getBPins]
  if {[llength $pins] != 1} { error "pin positions: [$term getName] has [llength $pins] shapes" }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} { error "pin positions: [$term getName] has [llength $boxes] boxes" }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend lines [list [$term getName] [format "place_pin -pin_name %s -layer %s -location {%.3f %.3f} -force_to_die_boundary" \
    [$term getName] [[$box getTechLayer] getName] $x $y]]
}
set stream [open $::env(PINS_OUT) w]
puts $stream "# Pin positions of $::env(PINS_RELEASE), written by flow/write_pin_positions.tcl from its final database"
foreach line [lsort -dictionary -index 0 $lines] { puts $stream [lindex $line 1] }
close $stream
puts "pin positions: [llength $lines] pins written to $::env(PINS_OUT)"
