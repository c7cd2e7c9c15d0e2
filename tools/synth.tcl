# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out $out/stages
set_thread_count $::env(SYNTH_THREADS)

# Slow-corner libraries, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }
flow_source $::env(SYNTH_RC)

# Sources
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_SOURCES)

# Keep registers as the RTL writes them
set_reset_inputs $::env(SYNTH_RESET)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep units apart for the reports, and optimise across them
set_keep_hierarchy -all -across
set_flatten_separator .

# Local clock gates inside the branches
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8 -max_bits 32

# Constraints of the function mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Count cells, flip-flops and area by unit, and the SLVT cells
set slvt 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  set type [get_property $cell ref_name]
  if {![info exists cells($unit)]} { lassign {0 0 0.0} cells($unit) flops($unit) area($unit) }
  incr cells($unit)
  if {[string match *_SL $type]} { incr slvt }
  if {[regexp {^(DFF|SDF)} $type]} { incr flops($unit) }
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}
set report [open $out/units.txt w]
puts $report [format "%-32s %8s %8s %12s" unit cells flops area_um2]
lassign {0 0 0.0} all_cells all_flops all_area
foreach unit [lsort -dictionary [array names cells]] {
  puts $report [format "%-32s %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $area($unit)]
  incr all_cells $cells($unit)
  incr all_flops $flops($unit)
  set all_area [expr {$all_area + $area($unit)}]
}
puts $report [format "%-32s %8d %8d %12.1f" total $all_cells $all_flops $all_area]
puts $report [format "SLVT cells %d of %d, %.1f%%" $slvt $all_cells [expr {100.0 * $slvt / $all_cells}]]
close $report
