# Clock tree set-up

set block [ord::get_db_block]

# Drop the lane register regions once detailed placement has kept their registers inside them. The
# tree's buffers and the repairs' cells belong to no region, and a cell of theirs legalized inside one
# breaks the region rule of the placement check.
set regions [$block getRegions]
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} { odb::dbGroup_destroy $group }
}
foreach region $regions { odb::dbRegion_destroy $region }
puts "clock tree: [llength $regions] placement regions dropped"

# Take the memories' clock pins off their nets, to be hung on the register tree once it is built.
# The tree builder would put them on a tree of their own, clocked far ahead of the flip-flops.
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_register_clock]} continue
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    lappend ::memory_clocks [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
    $term disconnect
  }
}
puts "clock tree: [llength $::memory_clocks] memory clock pins taken off the tree"
