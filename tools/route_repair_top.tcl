# CELLS KEPT OUT
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
source [file join [file dirname [info script]] .. flow scripts port_buffers.tcl]

# REPAIR ON EXTRACTED WIRES
# As for the partition, with the top's own hold margin. The first pass routes a round for any gain and is
# allowed extra rounds: on crossbar paths between the top's groups on the partition's spread-budget views,
# the default pass gave up at -128.7 ps in the flow's reading. A second pass without the margin mends ends whose setup
# slack can't pay for the whole margin.
set setup_margin 2
set hold_margin 5                     ;# HOLD_SLACK_MARGIN of the top's tree stage
set extraction [list -ext_model_file $::env(RCX_RULES)]
repair_routed_timing -extract_args $extraction -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -more_rounds
repair_routed_timing -extract_args $extraction -setup_margin $setup_margin -hold_margin 0

# THRESHOLD MIX
source [file join [file dirname [info script]] .. flow scripts vt_top.tcl]
