# laypnr -exit tools/write_netlist.tcl, with NETLIST_DATABASE and NETLIST_FILE set, and NETLIST_DROP_PORTS
# (a pattern) for ports to leave out
read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

if {[info exists ::env(NETLIST_DROP_PORTS)]} {
  foreach bterm [$block getBTerms] {
    if {[string match $::env(NETLIST_DROP_PORTS) [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
