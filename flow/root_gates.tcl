# Root clock gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow an enable back through inverters and buffers to the flip-flop that launches it
proc launching_cells {gate} {
  set chain {}
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL" && [llength $chain] < 4} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set chain [linsert $chain 0 $driver]
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} { return $chain }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} { lappend inputs $term }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  error "clock gates: no flip-flop launches the enable of [$gate getName]"
}

# Find the root gates on the clock port's net
set clock [[$block findBTerm clk] getNet]
set gates {}
foreach term [$clock getITerms] {
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_ctrl.cg_* [$inst getName]]} {
    lappend gates $inst
  }
}
set gates [lmap entry [lsort -dictionary -index 0 [lmap gate $gates { list [$gate getName] $gate }]] { lindex $entry 1 }]
if {![llength $gates]} { error "clock gates: no root gate on the clock port" }

# Start at the clock port, in the rows along the south edge of the core
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start [expr {([$pin xMin] + [$pin xMax]) / 2}]
set rows [dict create]
foreach row [$block getRows] { dict lappend rows [[$row getBBox] yMin] $row }
set heights [lrange [lsort -integer [dict keys $rows]] 0 11]
set site [[[lindex [dict get $rows [lindex $heights 0]] 0] getSite] getWidth]
set gap [expr {2 * $site}]

# Move the start to the ground strap nearest the port. The lowest rows west of the first ground strap
# end at column A's halo and draw their ground current from the east alone, which put a 2.07% drop
# under the gates and root buffers of release 1.1.
set bottom [lindex $heights 0]
set straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] || [$shape yMin] > $bottom || [$shape yMax] < $bottom} continue
    lappend straps [expr {([$shape xMin] + [$shape xMax]) / 2}]
  }
}
if {![llength $straps]} { error "clock gates: no ground via in the lowest row" }
set nearest [lindex $straps 0]
foreach x $straps {
  if {abs($x - $start) < abs($nearest - $start)} { set nearest $x }
}
set start $nearest
puts [format "clock gates: start at the ground strap at x %.2f" [expr {double($start) / $dbu}]]

# Note what the floorplan already placed in each row, taps and macros
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  foreach y $heights {
    set top [[[lindex [dict get $rows $y] 0] getBBox] yMax]
    if {[$box yMin] < $top && [$box yMax] > $y} {
      dict lappend taken $y [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
    }
  }
}

# Put a gate's cells side by side from x on, or return -1 if the row has no room there
proc fit {row x widths} {
  upvar taken taken site site gap gap
  set box [$row getBBox]
  set x [expr {[$box xMin] + max(0, ($x - [$box xMin] + $site - 1) / $site) * $site}]
  set total [expr {[tcl::mathop::+ {*}$widths] + [llength $widths] * $gap}]
  set busy [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  while {$x + $total <= [$box xMax]} {
    set clash ""
    foreach span $busy {
      if {$x < [lindex $span 1] && $x + $total > [lindex $span 0]} { set clash [lindex $span 1] }
    }
    if {$clash eq ""} { return $x }
    set x [expr {[$box xMin] + (($clash - [$box xMin] + $site - 1) / $site) * $site}]
  }
  return -1
}

# Place three gates in each of the lowest rows, each with its enable flip-flop to the west
set per_row 3
set index 0
foreach gate $gates {
  set cells [concat [launching_cells $gate] [list $gate]]
  set widths [lmap cell $cells { [$cell getMaster] getWidth }]
  set x [expr {$start + ($index % $per_row) * 3 * $dbu}]
  set line [expr {$index / $per_row}]
  set found -1
  foreach y [lrange $heights $line end] {
    foreach row [dict get $rows $y] {
      set found [fit $row $x $widths]
      if {$found >= 0} break
    }
    if {$found >= 0} break
  }
  if {$found < 0} { error "clock gates: no room for [$gate getName]" }
  set y [[$row getBBox] yMin]
  foreach cell $cells width $widths {
    $cell setOrient [$row getOrient]
    $cell setLocation $found $y
    $cell setPlacementStatus FIRM
    dict lappend taken $y [list [expr {$found - $gap}] [expr {$found + $width + $gap}]]
    set found [expr {$found + $width + $gap}]
  }
  puts [format "clock gates: %s and %s at %.2f %.2f" [$gate getName] [[lindex $cells 0] getName] \
    [expr {double([lindex [[lindex $cells 0] getLocation] 0]) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}
