# TIMING WITH THE TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are read again with
# propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(ADM_SDC_FILE)
estimate_parasitics -placement

# GROUP TREES
# Every group port gets a tree of its own, and the tree builder balances none of them against the others.
# Paths between groups are ordinary core-clock paths in func and capture, so each earlier tree is delayed
# at its root by buffers. A tree takes one more buffer while it trails the latest tree by more than 0.6 of
# the delay that one buffer adds, so no tree can overtake the latest by enough to start another round.
set balance_buffer BUFx2_ASAP7_75t_R
set balance_step 20.0                 ;# ps per buffer until measured
set balance_sample 200                ;# sinks measured per tree

source [file join [file dirname [info script]] clock_trees.tcl]

set ports {clk_g0 clk_g1 clk_g2 clk_g3}
set latency {}
foreach port $ports {
  dict set latency $port [::tree_latency $port $balance_sample]
}
for {set round 0} {$round < 8} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $latency]]
  puts "cts_repair: round $round, mean latency [lmap port $ports {format %s=%.1f $port [dict get $latency $port]}] ps"
  set delayed {}
  foreach port $ports {
    if {$latest - [dict get $latency $port] > 0.6 * $balance_step} {
      set net [[[ord::get_db_block] findBTerm $port] getNet]
      insert_buffer -net [$net getName] -buffer_cell $balance_buffer \
        -buffer_name ${port}_balance -net_name ${port}_balance
      lappend delayed $port
    }
  }
  if {![llength $delayed]} {
    break
  }
  estimate_parasitics -placement
  set steps {}
  foreach port $ports {
    set before [dict get $latency $port]
    dict set latency $port [::tree_latency $port $balance_sample]
    if {$port in $delayed} {
      lappend steps [expr {[dict get $latency $port] - $before}]
    }
  }
  set balance_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
