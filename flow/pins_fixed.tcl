# Pin positions fixed at release 1.1

set block [ord::get_db_block]

# Place every signal pin where release 1.1 has it, ahead of the pin placer, which then leaves them. The
# pin placer follows the cells, and moved 291 of the 349 pins (the clock port by 15 um) when the root
# gates moved, where the pins are to stay as released.
set listed [dict create]
set stream [open [file join [file dirname [info script]] pin_positions.tcl]]
foreach line [split [read $stream] \n] {
  if {[regexp {^place_pin -pin_name (\S+) } $line -> name]} {
    dict set listed $name 1
    eval $line
  }
}
close $stream

# Check that the file holds exactly the design's signal pins
set missing {}
foreach term [$block getBTerms] {
  if {[[$term getNet] isSpecial]} continue
  if {![dict exists $listed [$term getName]]} { lappend missing [$term getName] }
  dict unset listed [$term getName]
}
if {[llength $missing] || [dict size $listed]} {
  error "pins: [llength $missing] pins without a position ([lrange $missing 0 4]), [dict size $listed] positions without a pin ([lrange [dict keys $listed] 0 4])"
}
puts "pins: [llength [$block getBTerms]] pins, every signal pin at its release 1.1 position"
