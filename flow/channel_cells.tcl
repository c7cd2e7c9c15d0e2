# Channel cells back into the channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the channel between the halos of the two line-buffer columns
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} { error "channel cells: [$inst getName] has no halo" }
  lappend edges [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box xMax] + [$halo xMax]}]]
}
if {[llength $edges] != 6} { error "channel cells: found [llength $edges] line buffers, expected 6" }
set edges [lsort -integer -index 0 $edges]
set west [lindex $edges 2 1]
set east [lindex $edges 3 0]

# Take the cells of the channel's units, and the top-level cells that touch only them
# These top-level cells are the scan inverters and input selects of the units' registers.
set units {u_line_ctrl u_window u_seed_find u_ring_sum u_lane_select}
set members {}
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  if {[regexp {^([a-z_]+)\.} [$inst getName] -> unit]} {
    if {$unit in $units} { dict set members $inst 1 }
  } elseif {[regexp {^_[0-9]+_$} [$inst getName]]} {
    lappend loose $inst
  }
}
foreach pass {1 2 3} {
  set left {}
  foreach inst $loose {
    set inside 0
    set outside 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [[$peer getMaster] isBlock]} continue
        if {[dict exists $members $peer]} {
          incr inside
        } elseif {[regexp {^[a-z]} [$peer getName]]} {
          incr outside
        }
      }
    }
    if {$inside > 0 && $outside == 0} {
      dict set members $inst 1
    } else {
      lappend left $inst
    }
  }
  set loose $left
}

# Move the members that global placement left beyond a column into the channel
# Global placement pushed about a thousand of these cells across the columns, where the wires from the
# read pins, and the clock wires of the read registers, crossed the macros on M6 and set the latest
# clock arrival of the tree. Each goes to the mean x of the pins that it connects to, kept inside the
# channel, so that the moved cells do not pile up in the pin bands. Detailed placement legalizes them.
set outside {}
foreach inst [dict keys $members] {
  lassign [$inst getLocation] x y
  if {$x < $west || $x + [[$inst getMaster] getWidth] > $east} { lappend outside $inst }
}
foreach inst $outside {
  set sum 0.0
  set pins 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found pin_x pin_y
      if {!$found} continue
      set sum [expr {$sum + $pin_x}]
      incr pins
    }
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set target [expr {$pins ? round($sum / $pins) : ($x < $west ? $west : $east - $width)}]
  $inst setLocation [expr {min(max($target, $west), $east - $width)}] $y
}
set moved [llength $outside]
puts [format "channel cells: %d of %d cells moved into x %.2f to %.2f" $moved [dict size $members] \
  [expr {double($west) / $dbu}] [expr {double($east) / $dbu}]]
