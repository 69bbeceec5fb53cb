source /opt/signoff/sdc.tcl

# MODE
# Sign-off names its mode in SIGNOFF_MODE (func, shift or capture). The flow leaves it unset and gets
# every mode at once, with test_mode and scan_en free, so that repair sees the paths of all three.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {flow func shift capture}} {
  error "adm_pipe.sdc: unknown mode $sdc_mode"
}

set core_period 1250
set shift_period 5000

# CORE CLOCK
# A timing view relates every check of a clock to that clock's first port. So the views get one copy of
# the core clock per group port (core_g0 to core_g3), and each check stays on the port of its own group.
set views [info exists ::env(SDC_FOR_VIEWS)]
set core_clocks {}
if {$sdc_mode ne "shift"} {
  if {$views} {
    for {set group 0} {$group < 4} {incr group} {
      create_clock -name core_g$group -period $core_period [get_ports clk_g$group]
      lappend core_clocks core_g$group
    }
  } else {
    create_clock -name clk -period $core_period [get_ports {clk_g0 clk_g1 clk_g2 clk_g3}]
    lappend core_clocks clk
  }
  set_clock_uncertainty -setup 40 [get_clocks $core_clocks]
  set_clock_uncertainty -hold 10 [get_clocks $core_clocks]
}

# SHIFT CLOCKS
if {$sdc_mode in {flow shift}} {
  for {set group 0} {$group < 4} {incr group} {
    set rise [expr {$group * $core_period}]
    create_clock -name shift_ph$group -period $shift_period \
      -waveform [list $rise [expr {$rise + $core_period / 2}]] -add [get_ports clk_g$group]
    set_clock_uncertainty -setup 150 [get_clocks shift_ph$group]
    set_clock_uncertainty -hold 10 [get_clocks shift_ph$group]
  }
}

if {$sdc_mode eq "flow"} {
  # The core clock and the shift clocks share the group clock ports but never run together.
  set_clock_groups -physically_exclusive -group $core_clocks -group {shift_ph0 shift_ph1 shift_ph2 shift_ph3}
}

# PROPAGATED CLOCKS AFTER THE TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memory macros have a typical view only, so they take twice the derate.
set typical_macros [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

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

if {$sdc_mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  if {[llength $scan_flops]} {
    # In shift the scan enable is held at the scan flops' own pins. Holding it at the port would also
    # hold the functional clock gates' test pins at 1, and the timer passes no edge through such a gate.
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
}

# DRIVERS AND LOADS
# Timing views are written without the driving cell, which would otherwise count in every arc.
if {!$views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every partition pin is registered. The partition keeps 250 ps of each core cycle and leaves the rest
# to the top, whose wires run from the die edge or the crossbar to the spine edge.
set functional_delay 1000

# Scan data gets 1 ns of the top's wires at the core clock and 2 ns at the shift clock.
set scan_delay 1000
set scan_shift_delay 3000

# The scan enable comes from a register of the top's test clock controller and test_mode from the top's
# port. Both reach every group, and the partition keeps 500 ps for their buffer trees.
set scan_enable_delay 750
set test_mode_delay 750

# Each port meets the registers of one stagger group, and chain c lies in group c/4. In shift a port is
# timed against its group's shift clock, and in the views against its group's copy of the core clock.
set port_groups {
  0 {desc_valid desc_data* desc_ready}
  1 {req_in_*}
  2 {verdict_* pipe_id*}
  3 {rst_n release_* req_out_* ans_* crd_* occ_*}
}
proc port_delays {reference added delay ports} {
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$reference {*}$added -max $delay $inputs
    set_input_delay {*}$reference {*}$added -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference {*}$added -max $delay $outputs
    set_output_delay {*}$reference {*}$added -min 0 $outputs
  }
}

# FUNCTIONAL AND CAPTURE PORTS
if {$sdc_mode ne "shift"} {
  set core_references [lmap clock $core_clocks {at_mean_arrival $clock}]
  for {set group 0} {$group < 4} {incr group} {
    set core($group) [lindex $core_references [expr {$views ? $group : 0}]]
  }
  foreach {group patterns} $port_groups {
    port_delays $core($group) {} $functional_delay $patterns
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {$chain / 4}]
    port_delays $core($group) {} $scan_delay [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  # Both test inputs reach every group. In the views each group's copy of the clock gets them, or the
  # view would keep the checks of the first group alone.
  port_delays $core(0) {} $scan_enable_delay scan_en
  port_delays $core(0) {} $test_mode_delay test_mode
  if {$views} {
    for {set group 1} {$group < 4} {incr group} {
      port_delays $core($group) -add_delay $scan_enable_delay scan_en
      port_delays $core($group) -add_delay $test_mode_delay test_mode
    }
  }
}

# SHIFT PORTS
if {$sdc_mode in {flow shift}} {
  set added [expr {$sdc_mode eq "flow" ? "-add_delay" : ""}]
  for {set group 0} {$group < 4} {incr group} {
    set shift($group) [at_mean_arrival shift_ph$group]
  }
  foreach {group patterns} $port_groups {
    port_delays $shift($group) $added $functional_delay $patterns
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {$chain / 4}]
    port_delays $shift($group) $added $scan_shift_delay [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  port_delays $shift(0) $added $scan_enable_delay scan_en
  port_delays $shift(0) $added $test_mode_delay test_mode
}
