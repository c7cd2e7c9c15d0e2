# Read-back of the hand-off views

set step $::env(READBACK_STEP)
set out $::env(READBACK_DIR)
set views $::env(VIEWS_DIR)
set top iso_engine
set failed 0
proc fail {text} {
  puts "readback: FAIL $text"
  incr ::failed
}
proc finish {} {
  if {$::failed} {
    puts "readback: $::failed checks failed"
    exit 1
  }
}

# Once the block's reconvergence credit is taken out, the model differs from the block by its table
# interpolation alone, which measured under 1.2 ps on every port group. Five ps allows four times that
# and still catches a port that is off by the derate (15 ps at the outputs) or by the credit (7 to 15 ps).
set tolerance 5.0

# Port groups of each mode: name, ports as the constraints select them, and whether paths start or end there.
# Function mode holds scan_en at 0, so only the shift mode times it.
set mode_groups {
  func {
    in      in_*       -from
    rst_n   rst_n      -from
    scan_in scan_in*   -from
    out     out_*      -to
    scan_out scan_out* -to
  }
  shift {
    in      in_*       -from
    rst_n   rst_n      -from
    scan_en scan_en    -from
    scan_in scan_in*   -from
    out     out_*      -to
    scan_out scan_out* -to
  }
}
if {$step ne "compare"} {
  set mode $::env(READBACK_MODE)
  set groups [dict get $mode_groups $mode]
  set model_name [expr {$mode eq "func" ? "${top}_$::env(READBACK_CORNER)" : "${top}_shift_$::env(READBACK_CORNER)"}]
  set model_sdc [expr {$mode eq "func" ? "$views/$top.sdc" : "$views/${top}_shift.sdc"}]
}

# Worst slack in ps of a path selection, or "none"
proc worst {side args} {
  set worst none
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc number {value} {
  if {$value eq "none"} { return none }
  return [format %.2f $value]
}

# Time the routed block flat, from the views' own netlist and parasitics
if {$step eq "block"} {
  set corner $::env(READBACK_CORNER)
  foreach lef $::env(READBACK_LEFS) { read_lef $lef }
  foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/$top.spef
  set ::clock_tree_built 1
  read_sdc $::env(READBACK_SDC)
  set_propagated_clock [all_clocks]

  # Find the register that the port budgets count from, and its clock arrival
  set options [at_mean_arrival clk]
  set at [lsearch $options -reference_pin]
  if {$at < 0} {
    fail "the constraints give no reference register for the port budgets"
    finish
  }
  set reference [lindex $options $at+1]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  set lines [list "reference [get_full_name $reference] [number $early] [number $late]"]
  puts [format "readback: %s %s block budgets count from %s, clock at %.1f to %.1f ps" $mode $corner [get_full_name $reference] $early $late]

  # Worst port slacks with the reconvergence credit, and without it.
  # The reference register stands in for a register outside the block, so the clock path that it shares
  # with a block register earns no real credit, and the model gives none.
  foreach {name ports direction} $groups {
    foreach side {max min} {
      set ::sta_crpr_enabled 1
      set own [worst $side $direction [get_ports $ports]]
      set ::sta_crpr_enabled 0
      set bare [worst $side $direction [get_ports $ports]]
      lappend lines "$name $side [number $own] [number $bare]"
    }
  }
  set ::sta_crpr_enabled 1

  # Worst setup between registers and macros, which the model gives as its minimum period
  set internal [worst max -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  lappend lines "clock max [number $internal] [number $internal]"
  lappend lines "clock min [number [worst min -from [all_registers -clock_pins] -to [all_registers -data_pins]]] none"
  write_lines $out/block_${mode}_$corner.txt $lines
  foreach line $lines { puts "readback: $mode $corner block $line" }
  exit 0
}

# Time a small top that holds the block as its abstract and timing model
if {$step eq "top"} {
  set corner $::env(READBACK_CORNER)
  read_lef $::env(READBACK_TECH_LEF)
  read_lef $views/$top.lef
  foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
  read_liberty $views/$model_name.lib

  # List the port bits of the RTL
  set bits {}
  foreach line [read_lines $out/rtl_ports.txt] {
    if {[regexp {^module (\S+)$} $line -> module]} {
      if {$module ne $top} { fail "the port list is of $module, not $top" }
    } elseif {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
      if {$msb == 0 && $lsb == 0} {
        lappend bits $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend bits "$name\[$bit\]" $direction }
      }
    } else {
      fail "unread line in the port list: $line"
    }
  }
  if {![llength $bits]} { fail "the port list of the RTL is empty" }

  # Find every port of the RTL in the abstract and the model, and nothing more
  set master [[ord::get_db] findMaster $top]
  set lef_pins {}
  if {$master eq "NULL"} {
    fail "$views/$top.lef holds no macro $top"
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
    }
  }
  set lib_pins [lmap pin [get_lib_pins $model_name/$top/*] { get_name $pin }]
  set missing {}
  foreach {name direction} $bits {
    if {$name ni $lef_pins} { lappend missing "$name (abstract)" }
    if {$name ni $lib_pins} { lappend missing "$name ($model_name.lib)" }
  }
  set extra {}
  foreach name [lsort -unique [concat $lef_pins $lib_pins]] {
    if {![dict exists $bits $name]} { lappend extra $name }
  }
  if {[llength $missing]} { fail "[llength $missing] ports of the RTL are missing: [lrange $missing 0 5]" }
  if {[llength $extra]} { fail "[llength $extra] pins are no port of the RTL: [lrange $extra 0 5]" }
  puts "readback: $mode $corner [expr {[llength $bits] / 2}] ports of the RTL, [llength $lef_pins] signal pins in the abstract,\
    [llength $lib_pins] in the model"
  finish

  # Write the top, each port brought out under its own name
  set names {}
  foreach line [read_lines $out/rtl_ports.txt] {
    if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
      lappend names $name
      lappend declarations [expr {$msb == 0 && $lsb == 0 ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
  }
  set verilog [list "module ${top}_top ([join $names {, }]);" {*}$declarations]
  lappend verilog "  $top u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);" endmodule
  write_lines $out/${top}_top.v $verilog

  # Write the top's constraints from the block's, with each port budget moved from the reference
  # register to the clock pin by that register's clock arrival at this corner.
  # The derates stay, since the model's delay arcs carry none and only its setup and hold arcs do.
  lassign [lindex [read_lines $out/block_${mode}_$corner.txt] 0] label reference early late
  if {$label ne "reference"} { fail "block_${mode}_$corner.txt gives no reference register" }
  finish
  set sdc {}
  set shifted 0
  set counted {}
  foreach line [read_lines $model_sdc] {
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^current_design } $line]} continue
    if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
           $line -> command delay clock side pin ports]} {
      lappend counted $pin
      set move [expr {$command eq "set_input_delay" ? ($side eq "max" ? $late : $early) : ($side eq "max" ? -$early : -$late)}]
      lappend sdc "$command [format %.4f [expr {$delay + $move}]] $clock -$side -add_delay $ports"
      incr shifted
    } elseif {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_timing_derate|set_load|set_driving_cell|set_max_transition) } $line]} {
      lappend sdc $line
    } else {
      fail "unread line in $model_sdc: $line"
    }
  }
  if {$shifted == 0} { fail "$model_sdc holds no port budget" }
  foreach pin [lsort -unique $counted] {
    if {$pin ne $reference} { puts "readback: $mode $corner $model_sdc counts from $pin, the block at this corner from $reference" }
  }
  finish
  write_lines $out/${top}_top_${mode}_$corner.sdc $sdc
  puts "readback: $mode $corner wrote $out/${top}_top.v and $out/${top}_top_${mode}_$corner.sdc, $shifted port budgets moved to the clock pin"

  # Time the top
  read_verilog $out/${top}_top.v
  link_design ${top}_top
  read_sdc $out/${top}_top_${mode}_$corner.sdc
  set lines {}
  foreach {name ports direction} $groups {
    foreach side {max min} { lappend lines "$name $side [number [worst $side $direction [get_ports $ports]]]" }
  }

  # Read the model's minimum period check at the clock pin
  with_output_to_variable report { report_check_types -min_period -verbose }
  if {![regexp {([-0-9.]+)\s+min period\s+\S+\s+([-0-9.]+)\s+slack} $report -> period slack]} {
    fail "no minimum period check at the clock pin of the model"
    set slack none
  }
  lappend lines "clock max [number $slack]" "clock min none"
  write_lines $out/top_${mode}_$corner.txt $lines
  foreach line $lines { puts "readback: $mode $corner top $line" }
  report_checks -path_delay max -from [get_ports in_*] -format full_clock -digits 2 -fields {slew cap}
  report_checks -path_delay max -to [get_ports out_*] -format full_clock -digits 2 -fields {slew cap}
  finish
  exit 0
}

# Compare the model with the block in both modes at both corners
if {$step eq "compare"} {
  set labels {
    in       "tower inputs in_*"
    rst_n    "reset rst_n"
    scan_en  "scan enable scan_en"
    scan_in  "scan inputs scan_in"
    out      "candidate outputs out_*"
    scan_out "scan outputs scan_out"
    clock    "clock, paths inside the block"
  }
  set rows {}
  foreach mode $::env(READBACK_MODES) {
    foreach corner $::env(READBACK_CORNERS) {
      set block {}
      foreach line [lrange [read_lines $out/block_${mode}_$corner.txt] 1 end] {
        lassign $line name side own bare
        dict set block $name $side [list $own $bare]
      }
      set model {}
      foreach line [read_lines $out/top_${mode}_$corner.txt] {
        lassign $line name side slack
        dict set model $name $side $slack
      }
      set names {clock}
      foreach {name ports direction} [dict get $mode_groups $mode] {
        if {![dict exists $labels $name]} { fail "port group $name has no label" }
        lappend names $name
      }
      dict for {name label} $labels {
        if {$name ni $names} continue
        foreach side {max min} check {setup hold} {
          if {![dict exists $block $name $side] || ![dict exists $model $name $side]} {
            fail "$mode $corner $name $check is missing from the block or the top results"
            continue
          }
          lassign [dict get $block $name $side] own bare
          set slack [dict get $model $name $side]
          if {$name eq "clock" && $side eq "min"} {
            lappend rows [list $mode $corner $label $check $own none none "not in the model"]
            continue
          }
          if {$bare eq "none" && $slack eq "none"} {
            fail "$mode $corner $name $check has no path in the block or the model"
            lappend rows [list $mode $corner $label $check none none none "FAIL"]
            continue
          }
          if {$bare eq "none" || $slack eq "none"} {
            fail "$mode $corner $name $check has a path in only one of the block ($bare) and the model ($slack)"
            lappend rows [list $mode $corner $label $check $own $bare $slack "FAIL"]
            continue
          }
          set difference [expr {$slack - $bare}]
          set verdict [expr {abs($difference) <= $tolerance ? "within $tolerance ps" : "FAIL"}]
          if {$verdict eq "FAIL"} { fail [format "%s %s %s %s: model %.2f ps, block %.2f ps, %+.2f ps apart" $mode $corner $name $check $slack $bare $difference] }
          lappend rows [list $mode $corner $label $check $own $bare $slack [format "%+.2f, %s" $difference $verdict]]
        }
      }
    }
  }

  # Write the table
  set table [list "Read-back of the views in $views" [string repeat = [string length "Read-back of the views in $views"]] ""]
  lappend table ".. list-table::" "   :header-rows: 1" ""
  foreach row [concat [list {Mode Corner Ports Check {Block (ps)} {Block without reconvergence credit (ps)} {Model at the top (ps)} {Model minus block (ps)}}] $rows] {
    lappend table "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] { lappend table "     - $cell" }
  }
  write_lines $out/readback.rst $table
  foreach row $rows { puts "readback: [join $row { | }]" }
  puts "readback: wrote $out/readback.rst"
  finish
  puts "readback: all checks passed"
  exit 0
}

fail "unknown step $step"
finish
