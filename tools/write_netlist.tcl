# laypnr -exit tools/eq_netlist.tcl, with EQ_DATABASE and EQ_NETLIST set
read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]

# The scan outputs are checked by the shift simulation, not here.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_NETLIST)
