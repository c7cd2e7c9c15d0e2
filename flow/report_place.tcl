# Placement report

# Load the placed design at the slow corner alone
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize slack and area
puts "report: setup at the slow corner, function mode"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Count placed cells, flip-flops and SLVT cells, taps aside
set block [ord::get_db_block]
lassign {0 0 0} cells flops slvt
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match SDFH* [$master getName]]} { incr flops }
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts "report: $cells placed cells, $flops scan flip-flops"
puts [format "report: %d SLVT cells, %.1f%% of the placed cells" $slvt [expr {100.0 * $slvt / $cells}]]

# Name the unit of a pin by the first level of its instance
proc unit_of {pin} {
  if {[get_property $pin is_port]} { return "(port)" }
  set name [get_full_name [get_property $pin instance]]
  if {![regexp {[./]} $name]} { return "(top)" }
  set unit [lindex [split $name ./] 0]
  regsub {\[\d+\]$} $unit {} unit
  return $unit
}

# Group the endpoints within a tenth of the period by the units where their worst paths start and end
set margin [expr {0.1 * [get_property [lindex [all_clocks] 0] period]}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set groups [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack 0.0 "" ""] }
  lassign [dict get $groups $key] count worst total start finish
  if {$slack <= $worst} {
    set worst $slack
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
  }
  dict set groups $key [list [incr count] $worst [expr {$total + min(0.0, $slack)}] $start $finish]
}
puts "report: [llength $ends] endpoints with less than $margin ps of slack"
puts [format "%-40s %6s %9s %11s  %s" "start unit -> end unit" ends "worst_ps" "tns_ps" "worst path"]
foreach key [lsort -real -index 1 [lmap {key value} $groups { list $key [lindex $value 1] }]] {
  lassign [dict get $groups [lindex $key 0]] count worst total start finish
  puts [format "%-40s %6d %9.1f %11.1f  %s -> %s" [lindex $key 0] $count $worst $total $start $finish]
}

# Show the worst paths in full
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

# Follow the buffer tree of scan_en down to the scan and clock gate pins
set nets [list [[$block findBTerm scan_en] getNet]]
set level 0
set largest 0
set leaves 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      incr loads
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|CKBUF|CKINV|HB)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
      } else {
        incr leaves
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  if {[llength $next]} { incr level }
  set nets $next
}
puts "report: scan_en reaches $leaves pins through $level levels of buffers, largest fanout $largest"
