# Clock tree levels

read_db $::env(LEVELS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driven_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return ""
}

proc short_name {master} { regsub {_ASAP7.*$} $master {} }

# Walk the tree level by level from the clock port, noting the root gate above each cell
set level_cells [dict create]
set sink_depths [dict create]
set leaves {}
set gate_depth [dict create]
set frontier [list [list [[$block findBTerm clk] getNet] ungated]]
set level 0
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net branch
    set sinks 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} $master]} {
        incr sinks
        dict incr sink_depths $level
        continue
      }
      if {[string match ICG* $master] && [[$term getMTerm] getName] ne "CLK"} continue
      set out [driven_net $inst]
      if {$out eq ""} continue
      dict lappend level_cells $level [short_name $master]
      set below $branch
      if {[regexp {^u_clock_ctrl\.(cg_\S+?)(\.u_icg)?$} [$inst getName] -> name]} {
        set below [string map {\\ {}} $name]
        dict set gate_depth $below $level
      }
      lappend next [list $out $below]
    }
    if {$sinks} { lappend leaves [list $branch $level $sinks] }
  }
  set frontier $next
  incr level
}

# Cells of each level by type
foreach level [lsort -integer [dict keys $level_cells]] {
  set counts [dict create]
  foreach master [dict get $level_cells $level] { dict incr counts $master }
  set text [join [lmap {master count} [lsort -stride 2 -index 0 $counts] { list $master $count }] ", "]
  puts [format "levels: level %d, %d cells: %s" $level [llength [dict get $level_cells $level]] $text]
}
foreach depth [lsort -integer [dict keys $sink_depths]] {
  puts [format "levels: %d sinks behind %d cells" [dict get $sink_depths $depth] $depth]
}

# Leaves and depth of each root gate's branch
set branches [dict create]
foreach leaf $leaves {
  lassign $leaf branch depth sinks
  dict lappend branches $branch [list $depth $sinks]
}
foreach branch [lsort [dict keys $branches]] {
  set depths [lsort -integer -unique [lmap leaf [dict get $branches $branch] { lindex $leaf 0 }]]
  set sizes [lsort -integer [lmap leaf [dict get $branches $branch] { lindex $leaf 1 }]]
  set total [tcl::mathop::+ {*}$sizes]
  set gate [expr {[dict exists $gate_depth $branch] ? [dict get $gate_depth $branch] : "-"}]
  puts [format "levels: branch %s, gate at level %s, %d sinks on %d leaf nets (median %d), %d to %d cells deep" \
    $branch $gate $total [llength $sizes] [lindex $sizes [expr {[llength $sizes] / 2}]] [lindex $depths 0] [lindex $depths end]]
}
