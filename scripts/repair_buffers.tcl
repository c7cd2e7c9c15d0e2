# Nets of the repair buffers

read_db $::env(REPAIR_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pattern {^(rebuffer|split|wire|max_cap|max_length|load_slew)[0-9]+$}

# Collect every net on a pin of a repair buffer
set nets {}
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
  }
}
puts "repair buffers: [dict size $nets] nets"

# Write each net with its routed length, its pins and their places in um
set out [open $::env(REPAIR_NETS) w]
dict for {name net} $nets {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? -1 : double([$wire getLength]) / $dbu}]
  puts $out [format "net\t%s\t%.2f" $name $length]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Take the pin's own shape on a macro, whose pins lie far from its middle
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found px py
      if {$found} { set x [expr {double($px) / $dbu}]; set y [expr {double($py) / $dbu}] }
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $out [format "pin\t%s\t%s\t%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] $direction $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # A port that takes data in drives the net
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
    puts $out [format "pin\t%s\tport\t%s\t%s\t%.2f\t%.2f" [$bterm getName] [$bterm getName] $direction $x $y]
  }
}
close $out
puts "repair buffers: nets written to $::env(REPAIR_NETS)"
