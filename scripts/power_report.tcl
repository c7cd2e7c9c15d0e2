# Workload power report

set reports $::env(POWER_REPORTS)

# Read the typical-corner views, standard cells first for their time unit
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# Read the netlist and the function-mode constraints
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# Read the layout's parasitics when there are any
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation > $reports/parasitics.txt
  set nets [open $reports/nets.txt w]
  puts $nets [llength [get_nets -hierarchical *]]
  close $nets
}

# Read the workload's activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $reports/activity.txt

# Report power by group and for each macro instance
report_power -format json -digits 6 > $reports/groups.json
set macros {}
foreach master $::env(POWER_MACROS) {
  set macros [concat $macros [get_cells -hierarchical -filter "ref_name == $master" *]]
}
if {[llength $macros] > 0} {
  report_power -instances $macros -format json -digits 6 > $reports/macros.json
} else {
  set empty [open $reports/macros.json w]
  puts $empty {[]}
  close $empty
}

# Report every leaf cell for the split by unit
report_power -instances [get_cells -hierarchical -filter "is_hierarchical == 0" *] -format json -digits 6 > $reports/instances.json
report_power -digits 4

puts "power: reports written"
