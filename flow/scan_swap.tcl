# Scan flip-flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no net scan_en" }

# Swap each DFFHQN for the SDFH of its size and flavour
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped to SDFH"

# Find flip-flops that have no scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "scan: [$inst getName] ($master) has no scan twin"
    incr plain
  }
}
if {$plain} { error "scan: $plain flip-flops left out of scan" }

# Put the test enable of every clock gate on scan_en
set moved 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend ties [$driver getInst]
      }
    }
    $pin disconnect
  }
  $pin connect $scan_enable
  incr moved
}
puts "scan: [llength [lsort -unique $ties]] ties and $moved clock gate test enables moved to scan_en"

# Remove ties that drive nothing now
foreach inst [lsort -unique $ties] {
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}
