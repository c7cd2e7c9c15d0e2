# Memory clocks and small gated clocks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} { regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName] }

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# Collect the nets of a branch from its root net down through the tree's buffers, not through gates
proc branch_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach term [$net getITerms] {
        if {![$term isInputSignal] || ![is_tree_cell [$term getInst]]} continue
        foreach out [[$term getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found [$out getNet]
            lappend next [$out getNet]
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

# Time the tree without derates, which are margins and not delay
unset_timing_derate
estimate_parasitics -placement
set latencies {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival > -1e6} { lappend latencies $arrival }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$mean - $::env(FLOW_MEMORY_CLOCK_LEAD)}]
puts [format "clock tree: registers at %.1f ps on average, memories aimed at %.1f ps" $mean $target]

# Hang each memory clock pin on a net of its own branch that has a pin within 60 um. Of those, take the
# net whose arrival plus two buffers' delay and the wire's is nearest the aim, counting a buffer's delay
# against a net that another memory takes. Where none of them comes within a buffer's delay of the aim, look twice and
# then four times as far, since with large leaf clusters the nearest net can be a late leaf.
set buffer $::env(FLOW_MEMORY_CLOCK_BUFFER)
set delay $::env(FLOW_MEMORY_BUFFER_DELAY)
set reach [expr {60 * $dbu}]
set taken {}
set index 0
foreach entry $::memory_clocks {
  lassign $entry name pin root
  set memory [$block findInst $name]
  set term [$memory findITerm $pin]
  lassign [$term getAvgXY] - x y
  set entries {}
  foreach net [branch_nets [$block findNet $root]] {
    set driver [driver_of $net]
    if {$driver eq "" || [string match memory_clock* [[$driver getInst] getName]]} continue
    set distance ""
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] - ox oy
      set span [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance eq "" || $span < $distance} { lassign [list $span $ox $oy] distance px py }
    }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    set wire [expr {$::env(FLOW_MEMORY_WIRE_DELAY) * $distance / $dbu}]
    set cost [expr {abs($arrival + 2 * $delay + $wire - $target) + ([$net getName] in $taken ? $delay : 0)}]
    lappend entries [list $cost $distance $net $arrival $px $py]
  }
  set best ""
  foreach scale {1 2 4 1000} {
    set candidates {}
    foreach entry $entries {
      if {[lindex $entry 1] <= $scale * $reach} { lappend candidates $entry }
    }
    if {![llength $candidates]} continue
    set candidates [lsort -real -index 0 $candidates]
    set best [lindex $candidates 0]
    if {[lindex $best 0] <= $delay} break
  }
  if {$best eq ""} { error "clock tree: the branch of $root has no net to hang $name on" }
  lassign $best cost distance net arrival near_x near_y
  lappend taken [$net getName]
  $term connect $net

  # Drive the pin from a buffer just outside the 2 um halo, which has slew to spare at the large pin,
  # and feed that buffer from one beside the net's nearest pin, which keeps the long wire off the tree
  set box [$memory getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set beside [list [expr {double($x) / $dbu + $side * 2.5}] [expr {double($y) / $dbu}]]
  set last [insert_buffer -buffer_cell $buffer -load_pins [list "$name/$pin"] -location $beside \
    -buffer_name memory_clock_$index -net_name memory_clock_net_$index]
  incr index
  insert_buffer -buffer_cell $buffer -load_pins [list "[get_full_name $last]/A"] \
    -location [list [expr {double($near_x) / $dbu}] [expr {double($near_y) / $dbu}]] \
    -buffer_name memory_clock_$index -net_name memory_clock_net_$index
  incr index

  # Add buffers at the pin while it is early by over half a buffer
  estimate_parasitics -placement
  set latency [get_property [get_pins "$name/$pin"] arrival_max_rise]
  set count 2
  while {$count < 4 && $latency < $target - $delay / 2} {
    insert_buffer -buffer_cell $buffer -load_pins [list "$name/$pin"] -location $beside \
      -buffer_name memory_clock_$index -net_name memory_clock_net_$index
    incr index
    incr count
    estimate_parasitics -placement
    set latency [get_property [get_pins "$name/$pin"] arrival_max_rise]
  }
  puts [format "clock tree: %s/%s at %.1f ps through %d %s from %s, which arrives at %.1f ps %.1f um away" \
    $name $pin $latency $count $buffer [$net getName] $arrival [expr {double($distance) / $dbu}]]
}

# Legalize the new buffers while the rows beside the memories are still free
detailed_placement

# Give a tree to each gated clock that the tree builder left without one
set count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set buffered 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [is_tree_cell [$load getInst]]} { set buffered 1 }
  }
  if {$buffered} continue
  insert_buffer -net [$net getName] -buffer_cell $::env(FLOW_CLOCK_LEAF_BUFFER) \
    -buffer_name clock_leaf_$count -net_name clock_leaf_net_$count
  incr count
}
puts "clock tree: $count gated clocks without a tree buffered"
