# Stage report at one corner

set corner $::env(REPORT_CORNER)
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)

# Read the extracted parasitics ahead of the constraints, whose port budgets follow the clock arrival of
# the tree with its wires. Estimates need the clocks first, to price the clock wires.
set ::clock_tree_built 1
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] parasitics.tcl]
  estimate_parasitics -placement
}

# Sum the worst slack of each endpoint below zero
proc slack_summary {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6 {*}$args]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} { return "no paths" }
  return [format "worst %.1f ps, tns %.1f ps, %d of %d endpoints failing" $worst $total $failing [llength $paths]]
}
puts "report: $corner setup [slack_summary max]"
puts "report: $corner hold [slack_summary min]"

# Hold at the memory inputs
set memory_inputs {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} { lappend memory_inputs $pin }
  }
}
puts "report: $corner hold at [llength $memory_inputs] memory inputs [slack_summary min -to $memory_inputs]"

# Setup of the root clock gates' enables, which the tree's insertion delay shortens
foreach inst [$block getInsts] {
  if {![string match u_clock_ctrl.cg_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [get_pins "[$inst getName]/ENA"]
  set paths [find_timing_paths -path_delay max -to $enable]
  set clock [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  puts [format "report: %s root gate %s enable setup %.1f ps, clock at the gate %.1f ps" $corner [$inst getName] \
    [get_property [lindex $paths 0] slack] $clock]
}

# Show the worst setup paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1

# Measure the tree as built, without the derates that are timing margins.
# Unused spare flip-flops are left out, because their clock pins are tied low.
source [file join [file dirname [info script]] spare_use.tcl]
set unused [dict create]
foreach name [unused_spares $block] { dict set unused $name 1 }
unset_timing_derate
set registers {}
set memories {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $unused [get_full_name [get_property $pin instance]]]} continue
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency] || abs($latency) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set cell [$block findInst [get_full_name [get_property $pin instance]]]
  if {$cell ne "NULL" && [[$cell getMaster] isBlock]} {
    lappend memories $latency
  } else {
    lappend registers $latency
  }
}
foreach pin [lrange $unclocked 0 9] { puts "report: $corner no clock arrives at $pin" }
if {[llength $unclocked]} { error "report: $corner no clock arrives at [llength $unclocked] register clock pins" }
set all [concat $registers $memories]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "report: %s clock insertion %.1f ps, skew %.1f ps, from %.1f to %.1f ps over %d registers and %d memories" \
  $corner [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $registers] [llength $memories]]
puts [format "report: %s clock registers from %.1f to %.1f ps, mean %.1f ps; memories from %.1f to %.1f ps" $corner \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean \
  [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]

# Read the slew at every pin of the tree, from the clock port down to the sinks
set nets [list [[$block findBTerm clk] getNet]]
set seen [dict create]
set worst_tree {0 ""}
set worst_sink {0 ""}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|CKBUF|ICG)} $master]} {
        if {$slew > [lindex $worst_tree 0]} { set worst_tree [list $slew [get_full_name $pin]] }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
            dict set seen [[$out getNet] getName] 1
            lappend next [$out getNet]
          }
        }
      } elseif {$slew > [lindex $worst_sink 0]} {
        set worst_sink [list $slew [get_full_name $pin]]
      }
    }
  }
  set nets $next
}
puts [format "report: %s clock slew %.1f ps at sinks (%s), %.1f ps in the tree (%s), over %d clock nets" $corner \
  {*}$worst_sink {*}$worst_tree [expr {[dict size $seen] + 1}]]
