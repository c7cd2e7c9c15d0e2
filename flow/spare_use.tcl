# Unused spare cells

# List the spares that are still unused. A spare is unused while every signal input lies on its
# cluster's tie net and every output drives nothing. The tie net is the output net of the cluster's
# TIELO cell, and it must feed inputs of the cluster's own spares and nothing else.
proc unused_spares {block} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
  }
  set unused {}
  dict for {cluster insts} $clusters {
    # Find the tie net and hold it to the cluster's inputs
    set tie ""
    foreach inst $insts {
      if {![string match TIELO* [[$inst getMaster] getName]]} continue
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set tie [[$term getNet] getName] }
      }
    }
    if {$tie ne ""} {
      set net [$block findNet $tie]
      if {[llength [$net getBTerms]]} { set tie "" }
      foreach term [$net getITerms] {
        set owner [$term getInst]
        if {![string match ${cluster}_* [$owner getName]]} { set tie "" }
        if {![$term isInputSignal] && ![string match TIELO* [[$owner getMaster] getName]]} { set tie "" }
      }
    }

    # Keep the spares whose inputs are all tied and whose outputs are open
    foreach inst $insts {
      set open 1
      foreach term [$inst getITerms] {
        set net [$term getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[$term isInputSignal]} {
          if {$tie eq "" || $name ne $tie} { set open 0 }
        } elseif {[$term isOutputSignal] && $name ne ""} {
          if {$name eq $tie} continue
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set open 0 }
        }
      }
      if {$open} { lappend unused [$inst getName] }
    }
  }
  return $unused
}
