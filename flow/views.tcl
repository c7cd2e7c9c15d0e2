# Hand-off views of the routed block

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set failed 0
proc fail {text} {
  puts "views: FAIL $text"
  incr ::failed
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Whether boxes {x0 y0 x1 y1} cover the rectangle from the origin to width and height
proc covers {boxes width height} {
  set cuts [list 0 $height]
  foreach box $boxes { lappend cuts [lindex $box 1] [lindex $box 3] }
  set cuts [lsort -integer -unique $cuts]
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    if {$low < 0 || $high > $height} continue
    set spans {}
    foreach box $boxes {
      if {[lindex $box 1] <= $low && [lindex $box 3] >= $high} { lappend spans [list [lindex $box 0] [lindex $box 2]] }
    }
    set reach 0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $reach} { return 0 }
      if {[lindex $span 1] > $reach} { set reach [lindex $span 1] }
    }
    if {$reach < $width} { return 0 }
  }
  return 1
}

# Load the final database with one corner's libraries
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set top [$block getName]

# Time the built tree on the extracted parasitics
# The parasitics are read ahead of the constraints, so that the port budgets take their reference register
# from the extracted tree.
if {$step in {abstract timing shift}} {
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
}

# Write the abstract and the constraints
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  puts "views: wrote $out/$top.lef"
  write_sdc $out/$top.sdc
  puts "views: wrote $out/$top.sdc"
}

# Write the shift mode's constraints as the timer reads them
if {$step eq "shift"} {
  write_sdc $out/${top}_shift.sdc
  puts "views: wrote $out/${top}_shift.sdc"
}

# Write the timing model of this corner and read it back
if {$step eq "timing"} {
  set corner $::env(VIEWS_CORNER)
  set model $out/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner -cell_name $top $model
  read_liberty $model
  puts "views: wrote $model"
}

if {$step ne "check"} { exit 0 }

# Check that every view was written
foreach name [list $top.gds $top.lef $top.v $top.spef $top.sdc ${top}_shift.sdc ${top}_ss.lib ${top}_ff.lib \
                ${top}_shift_ss.lib ${top}_shift_ff.lib] {
  if {![file exists $out/$name] || [file size $out/$name] == 0} {
    fail "$out/$name is missing or empty"
  } else {
    puts "views: $name [file size $out/$name] bytes"
  }
}

# List the ports of the design with their pin layers
set units [$block getDefUnits]
set ports {}
set signals {}
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  dict set ports [$bterm getName] [list [$bterm getIoType] [lsort -unique $layers]]
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signals [$bterm getName] }
}

# Read the abstract back and compare its size with the die
read_lef $out/$top.lef
set master [[ord::get_db] findMaster $top]
set die [$block getDieArea]
if {$master eq "NULL"} {
  fail "$out/$top.lef holds no macro $top"
} else {
  set size [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
  set die_size [format "%.3f x %.3f um" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
  if {$size ne $die_size} { fail "abstract is $size, the die $die_size" }
  puts "views: abstract $size, die $die_size"

  # Compare each pin's direction and layers with the port's
  set found 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $ports $name]} {
      fail "abstract pin $name is no port of the design"
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    lassign [dict get $ports $name] direction port_layers
    if {[$mterm getIoType] ne $direction} { fail "abstract pin $name is [$mterm getIoType], the port $direction" }
    if {[lsort -unique $layers] ne $port_layers} { fail "abstract pin $name is on [lsort -unique $layers], the port on $port_layers" }
    incr found
  }
  if {$found != [dict size $ports]} { fail "abstract has $found of [dict size $ports] ports" }
  puts "views: abstract has $found of [dict size $ports] ports ([llength $signals] signals)"

  # Require obstructions on every routing layer up to the highest one that the block uses
  set top_level [$block getMaxRoutingLayer]
  dict for {name port} $ports {
    foreach layer [lindex $port 1] {
      set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
      if {$level > $top_level} { set top_level $level }
    }
  }
  set blocked {}
  foreach box [$master getObstructions] { lappend blocked [[$box getTechLayer] getName] }
  set needed {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= $top_level} { lappend needed [$layer getName] }
  }
  foreach layer $needed {
    if {$layer ni $blocked} { fail "abstract has no obstruction on $layer" }
  }
  puts "views: abstract obstructions on [lsort -unique $blocked], needed on $needed"

  # Require the signal layers to be obstructed over the whole outline
  set width [$master getWidth]
  set height [$master getHeight]
  set open_layers {}
  for {set level 1} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    set layer [[[ord::get_db_tech] findRoutingLayer $level] getName]
    set boxes {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    if {![covers $boxes $width $height]} { lappend open_layers $layer }
  }
  if {[llength $open_layers]} { fail "abstract leaves part of the outline open on $open_layers" }
  puts "views: abstract obstructs the whole outline on M1 to [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]"

  # Read the frozen pin plan: the port patterns of each edge, and the span of the south pins
  set plan {}
  set span {}
  set plan_text [read_text $::env(VIEWS_FLOORPLAN)]
  if {![regexp {"pins":\s*\{([^\}]*)\}} $plan_text -> pin_plan]} {
    fail "$::env(VIEWS_FLOORPLAN) has no pin plan"
  } else {
    foreach edge {west east south} {
      if {[regexp [format {"%s":\s*("[^"]*"|\[[^\]]*\])} $edge] $pin_plan -> value]} {
        dict set plan $edge [string map {\" "" , " " [ "" ] ""} $value]
      } else {
        fail "$::env(VIEWS_FLOORPLAN) gives no ports for the $edge edge"
      }
    }
    if {![regexp {"south_span":\s*\[\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} $pin_plan -> low high]} {
      fail "$::env(VIEWS_FLOORPLAN) gives no span for the south pins"
    } else {
      set span [list [expr {round($low * $units)}] [expr {round($high * $units)}]]
    }
  }

  # Take the pin layers from the layout settings, horizontal for the west and east edges
  set config [read_text $::env(VIEWS_CONFIG)]
  set edge_layer {}
  foreach {variable edges} {IO_PLACER_H {west east} IO_PLACER_V {south}} {
    if {![regexp -line [format {^\s*export\s+%s\s*\??=\s*(\S+)} $variable] $config -> layer]} {
      fail "$::env(VIEWS_CONFIG) sets no $variable"
      continue
    }
    foreach edge $edges { dict set edge_layer $edge $layer }
  }

  # Hold every signal pin to its edge and layer, and a south pin's middle to the span
  set misplaced {}
  set placed 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set edge ""
    dict for {side patterns} $plan {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set edge $side }
      }
    }
    if {$edge eq "" || ![dict exists $edge_layer $edge]} {
      lappend misplaced "$name has no planned edge"
      continue
    }
    set layer [dict get $edge_layer $edge]
    set boxes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr boxes
        set on_layer [expr {[[$box getTechLayer] getName] eq $layer}]
        switch $edge {
          west { set on_edge [expr {[$box xMin] == 0}] }
          east { set on_edge [expr {[$box xMax] == $width}] }
          south {
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            set on_edge [expr {[$box yMin] == 0 && [llength $span] == 2 && $middle >= [lindex $span 0] && $middle <= [lindex $span 1]}]
          }
        }
        if {!$on_layer || !$on_edge} {
          lappend misplaced [format "%s on %s at (%.3f, %.3f), planned on the %s edge on %s" $name [[$box getTechLayer] getName] \
            [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] $edge $layer]
        }
      }
    }
    if {$boxes == 0} { lappend misplaced "$name has no shape" }
    incr placed
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] pin shapes off their frozen edge or layer: [lrange $misplaced 0 4]"
  } else {
    puts "views: abstract has $placed signal pins on their frozen edges and layers\
      ([join [lmap edge {west east south} { format "%s %s" $edge [dict get $edge_layer $edge] }] ", "])"
  }

  # Require VDD and VSS pins on the power layers only, each reaching M9 where the chip's grid lands
  set power_layers {M8 M9}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    set layers [lsort -unique $layers]
    dict set supplies [$mterm getSigType] [$mterm getName] $layers
    foreach layer $layers {
      if {$layer ni $power_layers} { fail "supply pin [$mterm getName] has a shape on $layer, outside $power_layers" }
    }
    if {"M9" ni $layers} { fail "supply pin [$mterm getName] has no shape on M9" }
  }
  foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} { fail "abstract has no $type pin" }
  }
  puts "views: abstract supply pins [join [lmap {type pins} $supplies { join [lmap {name layers} $pins { format "%s on %s" $name $layers }] ", " }] ", "]"
}

# Collect each pin of a Liberty view: direction, capacitance, arcs, and the latest clock-to-output from clk
proc liberty_pins {file} {
  set channel [open $file]
  set pins {}
  set depth 0
  set pin ""
  set pin_depth 0
  set related ""
  set type ""
  set table 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
      dict set pins $pin {direction "" capacitance 0 arcs 0 clock_to_output ""}
    } elseif {$pin ne ""} {
      switch -regexp -matchvar match -- $line {
        {^\s*direction\s*:\s*(\w+)} { dict set pins $pin direction [lindex $match 1] }
        {^\s*capacitance\s*:\s*([-0-9.eE+]+)} { dict set pins $pin capacitance [lindex $match 1] }
        {^\s*timing\s*\(\s*\)} {
          dict set pins $pin arcs [expr {[dict get $pins $pin arcs] + 1}]
          set related ""
          set type ""
        }
        {^\s*related_pin\s*:\s*"?([^";]+)"?} { set related [lindex $match 1] }
        {^\s*timing_type\s*:\s*(\w+)} { set type [lindex $match 1] }
        {^\s*cell_(rise|fall)\s*\(} { set table [expr {$related eq "clk" && $type eq "rising_edge"}] }
        {values\s*\(\s*"\s*([-0-9.eE+]+)} {
          # Take the first entry, at the least clock slew and load
          set first [lindex $match 1]
          set latest [dict get $pins $pin clock_to_output]
          if {$table && ($latest eq "" || $first > $latest)} { dict set pins $pin clock_to_output $first }
          set table 0
        }
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} { set pin "" }
  }
  close $channel
  return $pins
}

# Hold each timing view to the ports of the design
# The scan shift models must time scan_en, which function mode holds at 0.
set output_port {out_valid[0]}
set clock_to_output {}
foreach corner {ss ff shift_ss shift_ff} {
  set file $out/${top}_$corner.lib
  if {![file exists $file]} continue
  set pins [liberty_pins $file]
  set timed 0
  set loaded 0
  foreach name $signals {
    if {![dict exists $pins $name]} {
      fail "${top}_$corner.lib has no pin $name"
      continue
    }
    set pin [dict get $pins $name]
    set direction [string tolower [lindex [dict get $ports $name] 0]]
    if {[dict get $pin direction] ne $direction} { fail "${top}_$corner.lib pin $name is [dict get $pin direction], the port $direction" }
    if {[string match shift_* $corner] && $name eq "scan_en" && [dict get $pin arcs] == 0} {
      fail "${top}_$corner.lib times no path from scan_en"
    }
    if {[dict get $pin arcs] > 0} {
      incr timed
    } elseif {[dict get $pin capacitance] > 0} {
      incr loaded
    } else {
      fail "${top}_$corner.lib pin $name has neither a timing arc nor a capacitance"
    }
  }
  dict for {name pin} $pins {
    if {$name ni $signals} { fail "${top}_$corner.lib pin $name is no signal port of the design" }
  }
  puts "views: ${top}_$corner.lib has [dict size $pins] pins for [llength $signals] signal ports, $timed with timing arcs,\
    $loaded with a capacitance alone"
  if {[dict exists $pins $output_port]} { dict set clock_to_output $corner [dict get $pins $output_port clock_to_output] }
}

# Compare the clock-to-output of the two corners in each mode
foreach prefix {"" shift_} mode {function "scan shift"} {
  set slow [expr {[dict exists $clock_to_output ${prefix}ss] ? [dict get $clock_to_output ${prefix}ss] : ""}]
  set fast [expr {[dict exists $clock_to_output ${prefix}ff] ? [dict get $clock_to_output ${prefix}ff] : ""}]
  if {$slow eq "" || $fast eq ""} {
    fail "no clock-to-output from clk to $output_port in both $mode views"
  } else {
    puts "views: $mode clock to $output_port at the least slew and load, $slow ps slow, $fast ps fast"
    if {$slow <= $fast} { fail "the slow $mode view's clock-to-output of $output_port is not larger than the fast view's" }
  }
}

if {$failed} {
  puts "views: $failed checks failed"
  exit 1
}
puts "views: all checks passed"
