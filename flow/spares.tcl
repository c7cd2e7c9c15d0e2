# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of one cluster, all LVT, with their counts
set cluster {
  INVx2_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  HB4xp67_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
}
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L

# Clusters of each standard-cell region, as columns and clusters in each column. The west column
# takes the rows south of the status memory, and the last west cluster stands beside its read pins.
set plan {west {1 3} channel {2 6} east {2 4}}
set status_macro fakeram_256x64
set status_pins rd_out*

# Widest stretch of a cluster's cells in one row
set cluster_width [expr {4 * $dbu}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Read the regions' spans in x from the floorplan
proc floorplan_regions {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {"regions":\s*\{([^\}]*)\}} $text -> body]} { error "spares: $path holds no regions" }
  set regions [dict create]
  foreach {- name low high} [regexp -all -inline {"(\w+)":\s*\[\s*([-\d.]+),\s*([-\d.]+)\s*\]} $body] {
    dict set regions $name [list $low $high]
  }
  return $regions
}
set regions [floorplan_regions $::env(FLOW_DIR)/floorplan/floorplan.json]

# Find the status memory and the middle of its read pins
set status ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $status_macro} { lappend status $inst }
}
if {[llength $status] != 1} { error "spares: the design holds [llength $status] instances of $status_macro" }
set pin_boxes {}
foreach term [$status getITerms] {
  if {[string match $status_pins [[$term getMTerm] getName]]} { lappend pin_boxes [$term getBBox] }
}
if {![llength $pin_boxes]} { error "spares: $status_macro has no pins $status_pins" }
set read_x [expr {([tcl::mathfunc::min {*}[lmap box $pin_boxes { $box xMin }]] \
  + [tcl::mathfunc::max {*}[lmap box $pin_boxes { $box xMax }]]) / 2}]
set read_y [expr {([tcl::mathfunc::min {*}[lmap box $pin_boxes { $box yMin }]] \
  + [tcl::mathfunc::max {*}[lmap box $pin_boxes { $box yMax }]]) / 2}]
set status_box [$status getBBox]
set status_skip [list [$status_box xMin] [$status_box yMin] [$status_box xMax]]

# Check the masters before anything is created
foreach {name -} [concat $cluster [list $tie_low 1 $tie_high 1]] {
  if {[$db findMaster $name] eq "NULL"} { error "spares: the libraries hold no $name" }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spares: the design already holds [$inst getName]" }
}

# Collect the row stretches inside a span of x, ordered south to north, without those that lie
# beside or north of the box given as skip
proc rows_within {block low high width {skip {}}} {
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], $low)}]
    set right [expr {min([$box xMax], $high)}]
    if {$right - $left < $width} continue
    if {[llength $skip]} {
      lassign $skip skip_left skip_bottom skip_right
      if {$left < $skip_right && $right > $skip_left && [$box yMax] > $skip_bottom} continue
    }
    lappend found [list [$box yMin] $left $right [$row getOrient]]
  }
  return [lsort -integer -index 0 $found]
}

# Put the cells in rows from the middle one up, each row centred on x and no wider than limit
proc place_cluster {cells rows middle x limit site} {
  set line $middle
  set pending $cells
  while {[llength $pending]} {
    if {$line >= [llength $rows]} { error "spares: no row left for the cluster at x $x" }
    lassign [lindex $rows $line] y left right orient
    set width 0
    set taken {}
    while {[llength $pending]} {
      set next [[[lindex $pending 0] getMaster] getWidth]
      if {[llength $taken] && $width + $next > $limit} break
      lappend taken [lindex $pending 0]
      set pending [lrange $pending 1 end]
      incr width $next
    }
    set start [expr {max($left, min($right - $width, $x - $width / 2))}]
    set start [expr {$left + (($start - $left) / $site) * $site}]
    foreach inst $taken {
      $inst setOrient $orient
      $inst setLocation $start $y
      $inst setPlacementStatus PLACED
      incr start [[$inst getMaster] getWidth]
    }
    incr line
  }
}

# Make one cluster: a tie-low cell on every input, a tie-high cell for the fix to use, outputs open
proc make_cluster {block prefix cluster ties} {
  set db [$block getDb]
  lassign $ties tie_low tie_high
  set low [odb::dbInst_create $block [$db findMaster $tie_low] ${prefix}_tielo]
  set high [odb::dbInst_create $block [$db findMaster $tie_high] ${prefix}_tiehi]
  set net [odb::dbNet_create $block ${prefix}_low]
  [$low findITerm L] connect $net
  set cells [list $low $high]
  foreach {name count} $cluster {
    set kind [string tolower [lindex [split $name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_$index]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { $term connect $net }
      }
      lappend cells $inst
    }
  }
  return [list $cells $net]
}

# Lay the clusters of each region in columns, each column's rows cut into bands of equal count
set total 0
set kept {}
set kept_nets {}
dict for {region layout} $plan {
  if {![dict exists $regions $region]} { error "spares: the floorplan has no region $region" }
  lassign [dict get $regions $region] low high
  lassign $layout columns per_column
  set low [expr {round($low * $dbu)}]
  set high [expr {round($high * $dbu)}]
  set step [expr {($high - $low) / $columns}]
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {$low + $column * $step}]
    set rows [rows_within $block $left [expr {$left + $step}] $cluster_width $status_skip]
    if {[llength $rows] < 3 * $per_column} {
      error "spares: column $column of region $region has [llength $rows] rows for $per_column clusters"
    }
    set band [expr {double([llength $rows]) / $per_column}]
    for {set slot 0} {$slot < $per_column} {incr slot} {
      set middle [expr {int(($slot + 0.5) * $band) - 1}]
      set x [expr {$left + $step / 2}]
      set prefix spare_${region}_$index
      lassign [make_cluster $block $prefix $cluster [list $tie_low $tie_high]] cells net
      place_cluster $cells $rows $middle $x $cluster_width $site
      lappend kept {*}$cells
      lappend kept_nets $net
      set y [lindex [lindex $rows $middle] 0]
      puts [format "spares: %s, %d cells at %.2f %.2f" $prefix [llength $cells] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr index
      incr total [llength $cells]
    }
  }

  # Set one more west cluster on the rows nearest the status memory's read pins
  if {$region eq "west"} {
    set rows [rows_within $block $low $high $cluster_width]
    set nearest ""
    for {set line 0} {$line < [llength $rows]} {incr line} {
      lassign [lindex $rows $line] y left right
      set distance [expr {abs($y + $row_height / 2 - $read_y) + max(0, $left - $read_x, $read_x - $right)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $line] }
    }
    set prefix spare_${region}_$index
    lassign [make_cluster $block $prefix $cluster [list $tie_low $tie_high]] cells net
    place_cluster $cells $rows [lindex $nearest 1] $read_x $cluster_width $site
    lappend kept {*}$cells
    lappend kept_nets $net
    puts [format "spares: %s, %d cells at %.2f %.2f, beside the read pins of %s" $prefix [llength $cells] \
      [expr {double($read_x) / $dbu}] [expr {double([lindex [lindex $rows [lindex $nearest 1]] 0]) / $dbu}] \
      [$status getName]]
    incr index
    incr total [llength $cells]
  }
  puts "spares: region $region holds $index clusters"
}

# Join the supply pins of the new cells
global_connect

# Keep the optimizers off the gates, the ties and their nets. The flip-flops stay free, because the tree
# builder stops on a dont_touch flip-flop, and nothing clocks or reads them.
set fixed {}
foreach inst $kept {
  if {![string match SDF* [[$inst getMaster] getName]]} { lappend fixed [$inst getName] }
}
set_dont_touch $fixed
set_dont_touch [lmap net $kept_nets { $net getName }]
puts "spares: $total cells in [llength $kept_nets] clusters, [llength $fixed] of them kept from the optimizers"
