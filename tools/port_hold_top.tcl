# CELLS KEPT OUT
set_dont_use $::env(DONT_USE_CELLS)

# PORT HOLD AGAINST THE FLAT REFERENCE
source [file join [file dirname [info script]] .. flow scripts port_hold_reference.tcl]
report_checks -path_delay min -from $port_hold_inputs -group_path_count 10 -endpoint_path_count 1 -format end \
  -digits 1

# The inputs' minimum delays already hold the margin, so the repair aims at 0.
set extraction [list -ext_model_file $::env(RCX_RULES)]
repair_routed_timing -extract_args $extraction -setup_margin 2 -hold_margin 0

# REPORTS ON THE ROUTED REPAIR
extract_parasitics {*}$extraction
write_spef $port_hold_spef
read_spef $port_hold_spef
report_checks -path_delay min -from $port_hold_inputs -group_path_count 10 -endpoint_path_count 1 -format end \
  -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ROUTING CHECK AND ECO
source [file join [file dirname [info script]] .. flow scripts route_check_eco.tcl]
