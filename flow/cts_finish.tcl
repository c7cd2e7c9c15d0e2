# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] cts_memories.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# Time against the built tree, so that the port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Aim hold repair further at the memories' clock pins than at the registers'. Their timing views are
# typical only, and on the layout of power-6 sign-off found two memory inputs 3.4 ps short where this
# flow read +1.8 ps. The added uncertainty is the repair's and is written into no hand-off constraints.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} { lappend memory_clock_pins $pin }
  }
}
set_clock_uncertainty -hold $::env(FLOW_MEMORY_HOLD_UNCERTAINTY) $memory_clock_pins

# Free the hold buffers of the kit for hold repair, which the platform bars with its other weak cells
unset_dont_use [get_lib_cells $::env(FLOW_HOLD_CELLS)]

# Repair setup and hold at both corners, noting the cells that repair adds. LAYOUT_HOLD_ARGS lets hold
# repair pad only the ends that miss the margin, where the layout tool can: padding the ends that met
# it added a thousand hold cells.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing_helper {*}$::env(LAYOUT_HOLD_ARGS)
detailed_placement
check_placement

# Count the new buffers that lie in front of a memory input, and how far from its pin
set distances {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    lassign [$term getAvgXY] - x y
    set net [$term getNet]
    while {[set driver [driver_of $net]] ne "" && ![dict exists $before [[$driver getInst] getName]]} {
      set buffer [$driver getInst]
      lassign [$buffer getLocation] bx by
      lappend distances [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
      set input ""
      foreach other [$buffer getITerms] {
        if {[$other isInputSignal]} { set input $other }
      }
      if {$input eq "" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
set distances [lsort -real $distances]
puts "clock tree: repair added $added cells, [llength $distances] of them buffers in front of memory inputs"
if {[llength $distances]} {
  puts [format "clock tree: those buffers stand %.1f um (median) and %.1f um (90%%) from their memory pin" \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances [expr {[llength $distances] * 9 / 10}]]]
}
