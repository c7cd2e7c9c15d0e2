# Scan chain order by clock leaf

# Restitch each chain once the tree is built, so that the flip-flops of one leaf net follow each
# other. A shift path inside a leaf has no skew, while the placement order crossed leaves at almost
# every step and each crossing toward a later leaf needed hold buffers that switch with the data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }

# Follow each chain from its scan input, through every QN, to its scan output buffer. Repair at
# placement can have put a buffer between a QN and the next SI, so look through buffers too.
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set following {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend ::scan_path_buffers $inst
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend following [$output getNet] }
        }
      }
    }
    set nets $following
  }
  return ""
}

proc chain_flops {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set next [next_in_chain $net]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Order flip-flops in bands of 10 um, snaking, to the north or back south
proc snake_order {items north} {
  set bands [dict create]
  foreach item $items { dict lappend bands [expr {int([lindex $item 1] / 10.0)}] $item }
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

# Group flip-flops by the leaf net of their clock pin, with each group's centre
proc leaf_groups {flops dbu} {
  set groups [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set item [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $item
  }
  set centres {}
  dict for {name items} $groups {
    set sx 0.0
    set sy 0.0
    foreach item $items {
      set sx [expr {$sx + [lindex $item 0]}]
      set sy [expr {$sy + [lindex $item 1]}]
    }
    set count [llength $items]
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}] $items]
  }
  return $centres
}

# Order groups by where they lie, snaking, and each group's flip-flops together
proc group_order {groups north} {
  set order {}
  foreach group [snake_order $groups $north] {
    foreach item [snake_order [lindex $group 2] $north] { lappend order [lindex $item 2] }
  }
  return $order
}

# Take whole leaf groups from west to east for each chain in turn, splitting a group only where a
# chain is full, so that every chain keeps its length
set ::scan_path_buffers {}
set flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members($chain) [chain_flops $block $chain]
  lappend flops {*}$members($chain)
}
# Leave out the unused spare flip-flops, which stay off the chains with their inputs tied
source [file join [file dirname [info script]] spare_use.tcl]
set unused [dict create]
foreach name [unused_spares $block] { dict set unused $name 1 }
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $unused [$inst getName]]} { incr scan_flops }
}
if {[llength $flops] != $scan_flops} {
  error "scan: the chains hold [llength $flops] of $scan_flops scan flip-flops"
}
set groups [lsort -real -index 0 [leaf_groups $flops $dbu]]
set pending {}
foreach group $groups {
  foreach item [lsort -real -index 1 [lindex $group 2]] { lappend pending $item }
}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [llength $members($chain)]
  set half [expr {$size / 2}]
  set taken [lmap item [lrange $pending $first [expr {$first + $size - 1}]] { lindex $item 2 }]
  incr first $size

  # Run up the west half of the chain's groups and back down the east half
  set west [leaf_groups [lrange $taken 0 [expr {$half - 1}]] $dbu]
  set east [leaf_groups [lrange $taken $half end] $dbu]
  set order [concat [group_order $west 1] [group_order $east 0]]

  # Link scan_in to the first SI and each QN to the next SI
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Move the scan output buffer onto the new last QN
  set buffer [$block findInst "scan_out_buffer_$chain"]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  set crossings 0
  set last ""
  foreach inst $order {
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$last ne "" && $clock ne $last} { incr crossings }
    set last $clock
  }
  puts "scan: chain $chain of $size flip-flops restitched, $crossings steps between leaf nets"
}

# Remove the buffers that only fed a shift input, which nothing reads now, the last of a string first
set removed 0
set buffers [lsort -unique $::scan_path_buffers]
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
  set buffers $kept
}
puts "scan: $removed buffers that only fed a shift input removed"
