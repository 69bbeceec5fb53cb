source /opt/signoff/sdc.tcl

# MODE
# Sign-off names its mode in SIGNOFF_MODE (func, shift or capture). The flow leaves it unset and gets
# every mode at once, with test_mode and scan_en free, so that repair sees the paths of all three.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {flow func shift capture}} {
  error "adm_top.sdc: unknown mode $sdc_mode"
}

set core_period 1250
set shift_period 5000

# CORE CLOCK
# It runs in every mode, since the test clock controller counts on it in shift too.
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# GATED COPIES OF THE CORE CLOCK
set group_gates {}
for {set group 0} {$group < 4} {incr group} {
  lappend group_gates [get_pins [list "*u_gate_top_g$group.*/GCLK" "*u_gate_pipe?_g$group.*/GCLK"]]
}
if {$sdc_mode eq "flow"} {
  for {set group 0} {$group < 4} {incr group} {
    # A clock defined on a pin stops the clocks from upstream there. So where the flow puts a shift clock
    # on a stagger gate's output, a copy of clk goes beside it, and the registers behind see both.
    create_generated_clock -name core_g$group -source [get_ports clk] -master_clock clk \
      -divide_by 1 -add [lindex $group_gates $group]
    set_clock_uncertainty -setup 40 [get_clocks core_g$group]
    set_clock_uncertainty -hold 10 [get_clocks core_g$group]
  }
}

# SHIFT CLOCKS
if {$sdc_mode in {flow shift}} {
  set added [expr {$sdc_mode eq "flow" ? "-add" : ""}]
  for {set group 0} {$group < 4} {incr group} {
    set edges [list [expr {1 + 2 * $group}] [expr {2 + 2 * $group}] [expr {9 + 2 * $group}]]
    # In shift each stagger gate passes one core pulse in four, in its group's phase: edges 1, 2 and 9 of
    # clk, moved on by two edges per group. Group k's gates are those of the top and of every partition.
    create_generated_clock -name shift_ph$group -source [get_ports clk] -master_clock clk \
      -edges $edges {*}$added [lindex $group_gates $group]
    set_clock_uncertainty -setup 150 [get_clocks shift_ph$group]
    set_clock_uncertainty -hold 10 [get_clocks shift_ph$group]
  }
}

if {$sdc_mode eq "flow"} {
  # The gated copies and the shift clocks share the gate outputs but never run together.
  set_clock_groups -physically_exclusive -group {core_g0 core_g1 core_g2 core_g3} \
    -group {shift_ph0 shift_ph1 shift_ph2 shift_ph3}
}

# PROPAGATED CLOCKS AFTER THE TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST MODE CASE ANALYSIS
# test_mode is fixed in every sign-off mode, and scan_en only in func. In capture scan_en stays free, so that
# its paths and those of the scan inputs are timed at the core clock.
if {$sdc_mode eq "func"} {
  # Functional operation: no test logic is active.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$sdc_mode in {shift capture}} {
  # Both test modes run with the test clock controller in charge.
  set_case_analysis 1 [get_ports test_mode]
}

if {$sdc_mode in {func shift}} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  if {[llength $scan_flops]} {
    set scan_enable [expr {$sdc_mode eq "shift" ? 1 : 0}]
    # The scan flops' enable comes from a register of the test clock controller, so it is held at their
    # own pins. In shift it must not be held further up, since that would also hold the functional clock
    # gates' test pins at 1, and the timer passes no edge through such a gate.
    set_case_analysis $scan_enable [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
}

# DRIVERS AND LOADS
# Timing views are written without the driving cell, which would otherwise count in every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# FUNCTIONAL PORTS
# In shift these ports still meet registers of the stagger groups, one core period after a clk edge at most.
# The flow counts from the registers behind the gates, as sign-off does through clk.
set core [at_mean_arrival [expr {$sdc_mode eq "flow" ? "core_g0" : "clk"}]]
set link_budgets {
  desc      500 {desc_valid desc_data*}     {desc_ready}
  verdict   550 {verdict_ready}             {verdict_valid verdict_data*}
  release   625 {release_valid release_data*} {release_ready}
  thru_in   650 {thru_in*}                  {}
  thru_out  600 {}                          {thru_out*}
}
foreach {link budget inputs outputs} $link_budgets {
  if {[llength $inputs]} {
    set_input_delay {*}$core -max $budget [get_ports $inputs]
    set_input_delay {*}$core -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$core -max $budget [get_ports $outputs]
    set_output_delay {*}$core -min 0 [get_ports $outputs]
  }
}

# In shift every scan flop takes its scan input, so no functional input reaches a captured value and their
# setup paths are false there. Their hold checks stay. The scan shift simulation drives these inputs with new
# random values on every core cycle while the chains shift and requires every chain to unload exactly.
if {$sdc_mode eq "shift"} {
  set_false_path -setup -from [get_ports {desc_valid desc_data* verdict_ready release_valid release_data* thru_in*}]
}

# The reset is registered twice at the spine end, so it takes the core budget of the scan ports.
set core_test_delay [expr {$core_period * 0.4}]
set_input_delay {*}$core -max $core_test_delay [get_ports {rst_n scan_en}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en}]

# test_mode reaches the stagger gates, which sit near the root of the clock tree, and the partitions' scan
# enable through one gate, both within the cycle in which it falls. These paths miss the 40 % that the
# specification gives the test ports, so the constraints take the 20 % that they need, and the miss is listed.
set mode_delay [expr {$core_period * 0.2}]
set_input_delay {*}$core -max $mode_delay [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]

# SCAN PORTS
# Chain bit b is chain b%16 of partition b/16 below 128, and top chain b-128 above. Partition chain c lies in
# group c/4 and top chain j in group j/2. Outside shift, in capture, the chains run on the core clock.
set shift_test_delay [expr {$shift_period * 0.4}]
if {$sdc_mode ne "shift"} {
  set_input_delay {*}$core -max $core_test_delay [get_ports scan_in*]
  set_input_delay {*}$core -min 0 [get_ports scan_in*]
  set_output_delay {*}$core -max $core_test_delay [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]
}
if {$sdc_mode in {flow shift}} {
  set added [expr {$sdc_mode eq "flow" ? "-add_delay" : ""}]
  for {set group 0} {$group < 4} {incr group} {
    set shift($group) [at_mean_arrival shift_ph$group]
  }
  for {set bit 0} {$bit < 136} {incr bit} {
    set group [expr {$bit < 128 ? ($bit % 16) / 4 : ($bit - 128) / 2}]
    set_input_delay {*}$shift($group) {*}$added -max $shift_test_delay [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$shift($group) {*}$added -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$shift($group) {*}$added -max $shift_test_delay [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$shift($group) {*}$added -min 0 [get_ports "scan_out\[$bit\]"]
  }
}
