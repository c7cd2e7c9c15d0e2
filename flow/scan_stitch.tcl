# Scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the chains from the scan_in ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0} { error "scan: no scan_in ports" }

# Collect the scan flip-flops where global placement put them
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}
set count [llength $flops]
puts "scan: $count flip-flops into $chains chains"

# Order flip-flops in bands of 10 um, snaking, to the north or back south
proc snake {flops north} {
  set bands [dict create]
  foreach flop $flops { dict lappend bands [expr {int([lindex $flop 1] / 10.0)}] $flop }
  set keys [lsort -integer [dict keys $bands]]
  if {!$north} { set keys [lreverse $keys] }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {!$east} { set row [lreverse $row] }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# Drop a cell whose outputs drive nothing, and then the drivers that only it read
proc drop_if_unread {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return }
  }
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[$term isOutputSignal]} { odb::dbNet_destroy $net } elseif {[$term isInputSignal]} { lappend inputs $net }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]]} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { drop_if_unread [$term getInst] }
    }
  }
}

# Split the flip-flops west to east into stripes of equal count, and run each chain
# up the west half of its stripe and back down the east half, so that both ends lie to the south.
set flops [lsort -real -index 0 $flops]
set short [expr {$count / $chains}]
set long [expr {$count % $chains}]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$short + ($chain < $long ? 1 : 0)}]
  set stripe [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
  set half [expr {$size / 2}]
  set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] 1] [snake [lrange $stripe $half end] 0]]

  # Link scan_in to the first SI and each QN to the next SI
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 2]
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] ne "NULL"} { $shift_in disconnect }
    $shift_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $order]_[$inst getId]"]
      $output connect $previous
    }
  }

  # Drive scan_out from the last QN through a buffer, in place of the tie of synthesis
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { lappend drivers [$term getInst]; $term disconnect }
  }
  foreach inst $drivers { drop_if_unread $inst }
  set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $net

  # Put the buffer on the last flip-flop, for detailed placement to move it aside
  $cell setLocation {*}[[lindex $order end 2] getLocation]
  $cell setPlacementStatus PLACED
  puts "scan: chain $chain holds [llength $order] flip-flops"
}

# Join the supply pins of the new buffers
global_connect
