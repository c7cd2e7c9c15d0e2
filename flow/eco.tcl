# Timing repair on the routed database

set out $::env(ECO_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set started [clock seconds]

# Extract the routed wires and give the same file to each corner
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Return the worst slack and the count of ends under a limit at one corner
proc corner_slack {corner side limit} {
  set worst [get_property [lindex [find_timing_paths -path_delay $side -corner $corner] 0] slack]
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit]
  list $worst [llength $ends]
}

# Print both corners and the limits, and return the count of misses
proc report_corners {label} {
  lassign [corner_slack slow max $::setup_margin] setup setup_misses
  lassign [corner_slack fast min $::hold_margin] hold hold_misses
  lassign [corner_slack slow min 0] slow_hold -
  lassign [corner_slack fast max 0] fast_setup -
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco: %s slow setup %.1f ps, %d ends under %.1f ps; slow hold %.1f ps" \
    $label $setup $setup_misses $::setup_margin $slow_hold]
  puts [format "eco: %s fast hold %.1f ps, %d ends under %.1f ps; fast setup %.1f ps" \
    $label $hold $hold_misses $::hold_margin $fast_setup]
  puts "eco: $label $slew slew and $cap capacitance violations"
  expr {$setup_misses + $hold_misses + $slew + $cap}
}

# Note each net's pins with their cells, sizes and places
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Read both corners and the routed database
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Read the constraints after the extraction. Their port budgets take the clock arrival of the register
# nearest the mean, which is another register on a tree without its wires.
extract_corners $out/before.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Aim two picoseconds further at the memories' inputs. Sign-off's extraction read their hold up to 8.2 ps
# under the flow's, against 6.7 ps at the registers (run record Extraction gap at every timing end).
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} { lappend memory_clock_pins $pin }
  }
}
set_clock_uncertainty -hold $::env(ECO_MEMORY_HOLD_UNCERTAINTY) $memory_clock_pins

# Copy the database as it is when nothing misses
set misses [report_corners before]
if {$misses == 0} {
  file copy -force $::env(ECO_ODB) $::env(ECO_OUT)
  puts "eco: nothing misses, database written unchanged"
  exit
}

# Keep the repair to the flow's cells and off the spare cells
set_dont_use $::env(ECO_DONT_USE)
set spares [get_cells -quiet spare_*]
if {[llength $spares]} { set_dont_touch $spares }

# Note each cell's size
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Note the kinds of filler
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { dict set fillers [[$inst getMaster] getName] 1 }
}

# Repair and route in rounds, since rerouting the neighbours of a repair moves untouched ends by a
# few tenths of a picosecond, and ends just on the margin can drop under it
set round 0
set rerouted [dict create]
while {$misses > 0 && $round < $::env(ECO_ROUNDS)} {
  incr round
  remove_fillers
  set pins_before [net_pins $block]

  # Lock the placed cells, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }

  # Repair limits and setup at the slow corner, and hold at the fast corner
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}$::env(LAYOUT_ECO_ARGS)
  repair_timing -hold -hold_margin $hold_margin {*}$::env(LAYOUT_ECO_ARGS) {*}$::env(LAYOUT_HOLD_ARGS)

  # Free the resized cells, legalize the new ones, and set the locked cells back
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
  check_placement

  # Unroute the nets whose pins changed or moved
  set count 0
  dict for {name terms} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set rerouted $name $round
    incr count
  }
  puts "eco: round $round unroutes $count nets"

  # Route them again
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -or_seed 1 -verbose 1

  # Fill the rows again and join the new cells to the supplies
  filler_placement [dict keys $fillers]
  check_placement
  global_connect

  # Time the round on its own extraction
  extract_corners $out/after.spef
  set misses [report_corners "round $round"]
}

# Count the changes against the routed database
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $masters $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $masters $name] [[$inst getMaster] getName]"
  }
}
set changes [open $out/changes.txt w]
foreach line $added { puts $changes "added $line" }
foreach line $resized { puts $changes "resized $line" }
dict for {name round} $rerouted { puts $changes "rerouted $name round $round" }
close $changes
puts "eco: [llength $added] cells added, [llength $resized] resized, [dict size $rerouted] nets rerouted in $round rounds"
if {$misses > 0} { puts "eco: $misses ends or pins still miss after $round rounds" }

# Check the wiring and the rules on the filled result
set route_check_report $out/drc.rpt
source $::env(LAYOUT_ROUTE_CHECK)
set report [open $route_check_report]
set text [string trim [read $report]]
close $report
if {$route_faults > 0 || $text ne ""} {
  puts "eco: $route_faults wiring faults, [regexp -all -line {^violation type:} $text] router violations in $route_check_report"
  exit 1
}
puts "eco: 0 wiring faults, 0 router violations"

# Show the worst ends that remain
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 1

write_db $::env(ECO_OUT)
puts "eco: done in [expr {[clock seconds] - $started}] s"
