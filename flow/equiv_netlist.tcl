# Netlist for the equivalence proof

read_db $::env(STAGE_ODB)

# Take off the scan outputs, which the RTL ties low
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$term getName]]} { odb::dbBTerm_destroy $term }
}

# Leave out the taps, which have no function
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $::env(STAGE_NETLIST)
