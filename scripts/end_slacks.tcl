# Slack of every timing end at one corner

set corner $::env(GAP_CORNER)
set side $::env(GAP_SIDE)
set spef $::env(GAP_SPEF)
set source [expr {$spef eq "" ? "flow" : "file"}]
set tag "end_slacks: $corner $side $source:"

# Read the corner's libraries and the routed database
puts "$tag reading [llength $::env(GAP_LIBS)] libraries"
foreach lib $::env(GAP_LIBS) { read_liberty $lib }
puts "$tag reading $::env(GAP_ODB)"
read_db $::env(GAP_ODB)

# Extract the wires as the repair stage does, or read the given SPEF.
# Either comes ahead of the constraints, whose port budgets follow the clock arrival on the wires that
# are read first. A session reads one set of parasitics only, so that each set gets budgets of its own.
if {$source eq "flow"} {
  puts "$tag extracting with $::env(GAP_RCX_RULES)"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(GAP_RCX_RULES)
  write_spef $::env(GAP_FLOW_SPEF)
  read_spef $::env(GAP_FLOW_SPEF)
} else {
  puts "$tag reading $spef"
  read_spef $spef
}

# Stop where a routed net got no parasitics, as from a SPEF cut short between two nets
set block [ord::get_db_block]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { error "$tag unknown driver $name in the annotation report" }
  set net [get_nets -quiet -of_objects $object]
  if {$net in {"" NULL}} continue
  set routed [$block findNet [get_full_name $net]]
  if {$routed ne "NULL" && [$routed getWire] ne "NULL"} {
    if {[incr bare] <= 5} { puts "$tag no parasitics for the routed net [get_full_name $net]" }
  }
}
if {$bare > 0} { error "$tag $bare routed nets have no parasitics" }

# Read the constraints on the propagated tree
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]

# Note the register that the port budgets follow
if {[info commands at_mean_arrival] ne ""} {
  set budget [at_mean_arrival clk]
  if {[llength $budget] == 4} { puts "$tag port budgets follow [get_full_name [lindex $budget 3]]" }
}

# Keep the worst path of each end
puts "$tag timing every $side end"
set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e6]
set worst [dict create]
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} { error "$tag no slack at $pin" }
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
}
if {[dict size $worst] == 0} { error "$tag no timing ends found" }

# Sort the ends into output ports, macro pins and cell pins
proc end_kind {block pin} {
  set slash [string last / $pin]
  if {$slash < 0} { return port }
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "end_slacks: no instance for $pin" }
  expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}
}

# Write one line per end, in ps
set table [open $::env(GAP_TABLE).new w]
puts $table "# corner $corner side $side source [expr {$source eq "flow" ? "flow extraction" : $spef}]"
puts $table "# odb $::env(GAP_ODB)"
dict for {pin slack} $worst { puts $table [format "%s\t%s\t%.3f" $pin [end_kind $block $pin] $slack] }
close $table
file rename -force $::env(GAP_TABLE).new $::env(GAP_TABLE)

# Report the count and the worst end
set values [dict values $worst]
puts [format "%s %d ends, worst %.1f ps, written to %s" $tag [dict size $worst] \
  [tcl::mathfunc::min {*}$values] $::env(GAP_TABLE)]
