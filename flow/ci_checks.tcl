# Checks of the global placement

set mode $::env(CHECK_MODE)
set failed 0
proc fail {text} {
  puts "check: FAIL $::mode: $text"
  incr ::failed
}

# Load the placed design at the slow corner
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)

# Count queries of the constraints that match nothing, by wrapping them while the file is read
set empty {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::empty "QUERY $args" }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $empty { fail "constraint query '$query' matches nothing" }
puts "check: $mode: [llength $empty] constraint queries match nothing"

# Find endpoints and ports left without timing
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops \
  > $::env(CHECK_DIR)/setup_$mode.txt
set report [open $::env(CHECK_DIR)/setup_$mode.txt]
set report_lines [split [string trim [read $report]] "\n"]
close $report

# Find the unused spare flip-flops by their connections
source [file join [file dirname [info script]] spare_use.tcl]
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set spare_flops [dict create]
foreach name [unused_spares [ord::get_db_block]] {
  if {[dict exists $registers $name]} { dict set spare_flops $name 1 }
}
puts "check: $mode: [dict size $spare_flops] unused spare flip-flops"

# Accept an unclocked or unconstrained pin only on an unused spare flip-flop, whose inputs are all tied
# low. Every other pin of such a list fails.
set lines {}
set accepted 0
for {set index 0} {$index < [llength $report_lines]} {incr index} {
  set line [lindex $report_lines $index]
  if {![regexp {^Warning: There (?:are|is) (\d+) (unclocked register/latch pin|unconstrained endpoint)s?\.$} $line -> count kind]} {
    lappend lines $line
    continue
  }
  set pins [lmap pin [lrange $report_lines [expr {$index + 1}] [expr {$index + $count}]] { string trim $pin }]
  incr index $count
  if {[llength $pins] != $count || [lsearch -exact $pins ""] >= 0} {
    fail "timing setup: cannot read the pins listed under '$line'"
    continue
  }
  set others {}
  foreach pin $pins {
    if {[regexp {^(\S+)/[^/\s]+$} $pin -> owner] && [dict exists $spare_flops $owner]} {
      incr accepted
    } else {
      lappend others $pin
    }
  }
  foreach pin [lrange $others 0 9] { fail "timing setup: $kind $pin" }
  if {[llength $others] > 10} { fail "timing setup: [expr {[llength $others] - 10}] more of the ${kind}s" }
}
puts "check: $mode: $accepted unclocked or unconstrained pins accepted, all on unused spare flip-flops"
foreach line $lines {
  if {[regexp -nocase {warning|error|unconstrained|no (input|output) delay|no clock|loop} $line]} { fail "timing setup: $line" }
}
puts "check: $mode: timing setup reports [llength [lsearch -all -regexp $lines {(?i)warning|error}]] problems"

# Hold each macro inside the core, on the row grid, fixed and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the site and row grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[lindex $first 0] >= [lindex $second 0]} continue
    lassign $first a ax0 ay0 ax1 ay1
    lassign $second b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { fail "macros $a and $b overlap" }
  }
}
puts "check: $mode: [llength $macros] macros checked"

# Find supply pins that are not on a supply net, and breaks in the grid before the cells are legalized
set floating 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} { fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$floating > 10} { fail "[expr {$floating - 10}] more supply pins are not on a supply net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "grid of $net: $message" }
}
puts "check: $mode: $floating supply pins off their nets"

if {$failed} {
  puts "check: $mode: $failed checks failed"
  exit 1
}
puts "check: $mode: all checks passed"
