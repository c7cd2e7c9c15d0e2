# Clock tree insertion, skew and slew

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set tag "clock_tree: $corner $mode:"

# Read the corner's libraries
puts "$tag reading [llength $::env(CLOCK_LIBS)] libraries"
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }

# Read the layout
if {[info exists ::env(CLOCK_ODB)] && $::env(CLOCK_ODB) ne ""} {
  puts "$tag reading $::env(CLOCK_ODB)"
  read_db $::env(CLOCK_ODB)
} else {
  foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
  puts "$tag reading $::env(CLOCK_DEF)"
  read_def $::env(CLOCK_DEF)
}

# Read the mode's constraints and propagate the clocks.
# Drop the OCV derate, because the limits apply to the tree as built and the derate is a timing margin.
read_sdc $::env(CLOCK_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# Read or estimate parasitics
set extracted [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""}]
if {$extracted} {
  puts "$tag reading $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
} else {
  puts "$tag estimating parasitics from placement"
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}

set ui_per_ps [sta::time_sta_ui 1e-12]

# Take the clock-path transition limit from the mode's constraints.
# The timer keeps no query for it, so the lines are read from the file and converted in the session's units.
set stream [open $::env(CLOCK_SDC)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set limit [dict create rise "" fall ""]
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} continue
  set value ""
  foreach word [lrange $words 1 end] {
    if {[string is double -strict $word]} { set value [expr {$word / $ui_per_ps}]; break }
  }
  if {$value eq ""} { error "$tag cannot read the limit of '[string trim $line]'" }
  set transitions [expr {"-rise" in $words ? {rise} : "-fall" in $words ? {fall} : {rise fall}}]
  foreach transition $transitions {
    set held [dict get $limit $transition]
    if {$held eq "" || $value < $held} { dict set limit $transition $value }
  }
}
dict for {transition value} $limit {
  if {$value eq ""} { error "$tag the constraints set no clock-path $transition transition limit" }
}
puts [format "%s clock-path limit %.1f ps rise, %.1f ps fall" $tag [dict get $limit rise] [dict get $limit fall]]

# List the drivers that the SPEF left without parasitics
set unannotated [dict create]
if {$extracted} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set expected 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
      incr expected $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set unannotated [string map {\\ ""} $name] 1
    } else {
      error "$tag cannot read the annotation report line '$line'"
    }
  }
  if {[dict size $unannotated] != $expected} {
    error "$tag the annotation report lists [dict size $unannotated] of $expected unannotated drivers"
  }
}

set clocks [all_clocks]
if {![llength $clocks]} { error "$tag the constraints define no clock" }

# Note the edge times of every clock
set edges [dict create]
foreach clock $clocks {
  lassign [$clock waveform] rise fall
  dict set edges [get_name $clock] ^ [sta::time_sta_ui $rise]
  dict set edges [get_name $clock] v [sta::time_sta_ui $fall]
}

# Count the macros and the register clock pins that no clock reaches
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr blocks }
}
# Leave out the unused spare flip-flops, whose clock pins are tied low
source [file join [file dirname [info script]] .. flow spare_use.tcl]
set unused [dict create]
foreach name [unused_spares [ord::get_db_block]] { dict set unused $name 1 }
set orphans [dict create]
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[dict exists $unused [get_full_name [$pin instance]]]} {
    incr spares
    continue
  }
  dict set orphans [get_full_name $pin] $pin
}
puts "$tag $spares unused spare flip-flops left out"
foreach clock $clocks {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] { dict unset orphans [get_full_name $pin] }
}
foreach pin [lrange [dict keys $orphans] 0 9] { puts "$tag no clock reaches $pin" }

# Find the latest arrival of a pin's active transition, counted from the clock edge that launched it
proc sink_latency {pin transition} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set latest ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge - rise_late - fall_late]} {
      error "$::tag cannot read the arrival '$line' at [get_full_name $pin]"
    }
    set late [expr {$transition eq "r" ? $rise_late : $fall_late}]
    if {$late eq "---"} continue
    set latency [expr {($late - [dict get $::edges $clock $edge]) / $::ui_per_ps}]
    if {$latest eq "" || $latency > $latest} { set latest $latency }
  }
  return $latest
}

foreach clock $clocks {
  set name [get_name $clock]

  # Collect register and macro clock pins by their active edge
  set sinks [dict create]
  foreach pin [all_registers -fall_clock $name -clock_pins] { dict set sinks $pin f }
  foreach pin [all_registers -rise_clock $name -clock_pins] { dict set sinks $pin r }
  puts "$tag clock $name reaches [dict size $sinks] sinks"

  # Follow the tree from the clock port through buffers, inverters and gates
  set network [dict create]
  set drivers {}
  foreach source [get_property $clock sources] {
    dict set network [get_full_name $source] [list $source port]
    lappend drivers [get_nets [get_full_name $source]]
  }
  while {[llength $drivers]} {
    set next {}
    foreach net $drivers {
      foreach pin [get_pins -of_objects $net] {
        set pin_name [get_full_name $pin]
        if {[dict exists $network $pin_name]} continue
        set cell [get_property [$pin instance] ref_name]
        dict set network $pin_name [list $pin $cell]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
          dict set network [get_full_name $output] [list $output $cell]
          if {![sta::is_clock $output]} continue
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne "" && $output_net ne "NULL"} { lappend next $output_net }
        }
      }
    }
    set drivers $next
  }

  # Add the register and macro clock pins that the walk missed, and those that no clock reaches
  foreach pin [concat [dict keys $sinks] [dict values $orphans]] {
    set pin_name [get_full_name $pin]
    if {![dict exists $network $pin_name]} {
      dict set network $pin_name [list $pin [get_property [$pin instance] ref_name]]
    }
  }

  # Stop where a net of the tree has no parasitics, since the arrivals below would read the timer's warning
  set bare {}
  dict for {pin_name entry} $network {
    lassign $entry pin cell
    if {($cell eq "port" || [get_property $pin direction] eq "output") && [dict exists $unannotated $pin_name]} {
      lappend bare $pin_name
    }
  }
  if {[llength $bare]} {
    error "$tag [llength $bare] clock nets have no parasitics, such as the one driven by [lindex $bare 0]"
  }

  # Write the rise and fall slew of every pin, or a dash where the clock does not reach it
  set stream [open [file join $::env(CLOCK_FOLDER) slews_$name.txt] w]
  puts $stream "pin cell rise_ps fall_ps"
  set untimed 0
  dict for {pin_name entry} $network {
    lassign $entry pin cell
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $rise] || ![string is double -strict $fall]
        || $rise <= 0 || $fall <= 0} {
      puts $stream "$pin_name $cell - -"
      incr untimed
      continue
    }
    puts $stream [format "%s %s %.2f %.2f" $pin_name $cell [expr {$rise / $ui_per_ps}] [expr {$fall / $ui_per_ps}]]
  }
  close $stream

  # Measure insertion delay and skew over every sink
  set registers 0
  set macros 0
  set unclocked {}
  set latest ""
  set earliest ""
  set macro_range {}
  dict for {pin transition} $sinks {
    set latency [sink_latency $pin $transition]
    if {$latency eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr macros
      lappend macro_range $latency
    } else {
      incr registers
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} { set latest [list $latency [get_full_name $pin]] }
    if {$earliest eq "" || $latency < [lindex $earliest 0]} { set earliest [list $latency [get_full_name $pin]] }
  }
  foreach pin [lrange $unclocked 0 9] { puts "$tag no arrival of $name at $pin" }
  if {$latest eq ""} { error "$tag clock $name arrives at no register" }
  if {[llength $macro_range]} {
    puts [format "%s macro clock pins from %.1f to %.1f ps" $tag [tcl::mathfunc::min {*}$macro_range] [tcl::mathfunc::max {*}$macro_range]]
  }

  # Report the figures
  puts [format "%s result clock=%s registers=%d macros=%d blocks=%d unclocked=%d orphans=%d insertion_ps=%.1f latest=%s earliest_ps=%.1f earliest=%s skew_ps=%.1f" \
    $tag $name $registers $macros $blocks [llength $unclocked] [dict size $orphans] [lindex $latest 0] [lindex $latest 1] \
    [lindex $earliest 0] [lindex $earliest 1] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  puts [format "%s slew clock=%s pins=%d untimed=%d limit_rise_ps=%.2f limit_fall_ps=%.2f" \
    $tag $name [dict size $network] $untimed [dict get $limit rise] [dict get $limit fall]]
}
