# Supply vias off memory pin edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(2.0 * $dbu)}]
set supplies [lmap name {VDD VSS} { $block findNet $name }]

# Remove the via stacks that the macro grid drops over the first 2 um of a memory's pin edge. M6 is the
# only layer on which the pins' wires can leave a memory sideways, and where a strap runs along the pin
# edge, as on column B, a stack on every M4 supply pin (one each 0.77 um) takes a third of its tracks
# there. The memory keeps its stacks under the other straps.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]

  # Find the edge that holds the signal pins
  set west 0
  set east 0
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
    set pin [$term getBBox]
    if {[$pin xMin] - [$box xMin] < $clearance} { incr west }
    if {[$box xMax] - [$pin xMax] < $clearance} { incr east }
  }
  if {($west > 0) == ($east > 0)} { error "supply vias: no single pin edge on [$inst getName] ($west west, $east east)" }
  set low [expr {$west ? [$box xMin] : [$box xMax] - $clearance}]
  set high [expr {$low + $clearance}]

  # Drop the short shapes of the stacks and keep the straps
  set removed 0
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x < $low || $x > $high || $y < [$box yMin] || $y > [$box yMax]} continue
        if {[$shape dx] >= $clearance || [$shape dy] >= $clearance} continue
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
  puts [format "supply vias: %s, %d shapes removed along the %s pin edge" [$inst getName] $removed [expr {$west ? "west" : "east"}]]
}

# Keep a stack on every second supply pin of each net under the line buffers' other straps
# Each stack's M6 pad takes one or two of the 7.6 tracks of a gcell, so that a strap's column of stacks,
# one every 0.77 um, left 3 to 5 tracks where the wires to the lanes and from the input units cross the
# columns. A memory's supply pins are joined inside it, and half the stacks still carry its current. The
# status memory, which no wire crosses, keeps all of its stacks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set removed 0
  foreach net $supplies {

    # Group the short shapes of the stacks by strap and supply pin
    set stacks {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape dx] >= $clearance || [$shape dy] >= $clearance} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        dict lappend stacks [list [expr {$x / $clearance}] $y] $shape
      }
    }

    # Drop the stacks of every second pin, counted from the south along each strap
    set columns {}
    foreach key [dict keys $stacks] { dict lappend columns [lindex $key 0] [lindex $key 1] }
    dict for {column rows} $columns {
      set index 0
      foreach y [lsort -integer -unique $rows] {
        if {$index % 2} {
          foreach shape [dict get $stacks [list $column $y]] {
            odb::dbSBox_destroy $shape
            incr removed
          }
        }
        incr index
      }
    }
  }
  puts [format "supply vias: %s, %d shapes of every second stack removed" [$inst getName] $removed]
}
