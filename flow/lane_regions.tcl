# Lane register regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/floorplan/lane_spans.tcl

# Sort the lane selection's output registers by lane, from the widths of a lane's operand fields
set widths {cluster 14 annulus 16 count 6 he 3 row 5 phi 7 tag 1}
set per_lane [tcl::mathop::+ {*}[dict values $widths]]
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_select\.lane_([a-z]+)\\?\[([0-9]+)\\?\]} [$inst getName] -> field bit]} continue
  if {![dict exists $widths $field]} { error "lane regions: no width for [$inst getName]" }
  dict lappend members [expr {$bit / [dict get $widths $field]}] $inst
}
dict for {lane span} $lane_spans {
  if {![dict exists $members $lane] || [llength [dict get $members $lane]] != $per_lane} {
    error "lane regions: lane $lane has [expr {[dict exists $members $lane] ? [llength [dict get $members $lane]] : 0}] registers, not $per_lane"
  }
}

# Add the clock gates whose registers all belong to one lane
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_lane_select.* [$inst getName]]} continue
  set lanes {}
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$term getInst]
    if {$load eq $inst} continue
    dict for {lane insts} $members {
      if {$load in $insts} { lappend lanes $lane }
    }
  }
  set lanes [lsort -unique $lanes]
  if {[llength $lanes] == 1} { dict lappend members [lindex $lanes 0] $inst }
}

# Give each lane a region as tall as its span and wide enough for the placement density
dict for {lane span} $lane_spans {
  lassign $span east south north
  set insts [dict get $members $lane]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set width [expr {$area / $::env(PLACE_DENSITY) / ($north - $south)}]
  set box [lmap value [list [expr {$east - $width}] $south $east $north] { expr {round($value * $dbu)} }]
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $insts { $group addInst $inst }
  puts [format "lane regions: lane %d, %d cells of %.1f um2 in x %.2f to %.2f, y %.2f to %.2f" \
    $lane [llength $insts] $area [expr {$east - $width}] $east $south $north]
}
