# FLAT REFERENCE
# Flat timing counts the port budgets from the register nearest the mean clock arrival of the whole block,
# and nearly all registers lie inside the partitions. The top's tree is balanced to them at the slow corner
# only. Wires take a larger share of the top's branches than of the partitions' trees, so at the fast corner
# the top's registers are clocked later, and hold on the inputs that end at them is short by the gap. The
# minimum input delays of the data and scan inputs are moved earlier by that gap and the hold margin, so
# that the repair that follows pads those paths. The reset and test controls keep over 100 ps of hold.
set ::clock_tree_built 1
read_sdc $::env(ADM_SDC_FILE)

# The timer takes extracted wires only through a SPEF file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set port_hold_spef $::env(RESULTS_DIR)/port_hold.spef
write_spef $port_hold_spef
read_spef $port_hold_spef

set port_hold_margin 5                ;# HOLD_SLACK_MARGIN of the top's tree stage
set port_hold_inputs [get_ports {desc_valid desc_data* verdict_ready release_valid release_data* thru_in* scan_in*}]

# Mean of early and late arrival of the core clock's rising edge at the fast corner
proc ::fast_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast $pin}
  if {[regexp {\((clk|core_g[0-3]) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "port_hold_reference.tcl: no core clock arrival at [get_full_name $pin]"
}

# PARTITION INSERTION AT THE FAST CORNER
set view_file ""
foreach lib $::env(FAST_LIB_FILES) {
  if {[string match *adm_pipe_fast.lib $lib]} {
    set view_file $lib
  }
}
if {$view_file eq ""} {
  error "port_hold_reference.tcl: no fast view of adm_pipe among FAST_LIB_FILES"
}
set stream [open $view_file]
set ::fast_view_text [read $stream]
close $stream

proc ::fast_table_value {template values slew} {
  set pattern [format {lu_table_template\(%s\)[^(]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $::fast_view_text -> index]} {
    error "port_hold_reference.tcl: no template $template in the partition's view"
  }
  set index [split $index ,]
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc ::fast_view_insertion {port slew} {
  set start [string first "pin(\"$port\")" $::fast_view_text]
  if {$start < 0} {
    error "port_hold_reference.tcl: no pin $port in the partition's view"
  }
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $::fast_view_text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $::fast_view_text -> template values]} {
      error "port_hold_reference.tcl: no $type at pin $port in the partition's view"
    }
    set total [expr {$total + [::fast_table_value $template $values $slew]}]
  }
  return [expr {$total / 2.0}]
}

# GAP
# The flat block's mean is taken as the mean over every partition's four groups of pin arrival and view
# insertion. The top's own registers are under a tenth of the block's and are left out.
set partition_total 0.0
set partition_count 0
foreach partition [get_cells -filter "ref_name == adm_pipe" *] {
  foreach port {clk_g0 clk_g1 clk_g2 clk_g3} {
    set pin [get_pins "[get_full_name $partition]/$port"]
    set slew [get_property $pin slew_max_rise]
    set partition_total [expr {$partition_total + [::fast_arrival $pin] + [::fast_view_insertion $port $slew]}]
    incr partition_count
  }
}
if {$partition_count == 0} {
  error "port_hold_reference.tcl: no partition found"
}
set flat_reference [expr {$partition_total / $partition_count}]

set core [at_mean_arrival core_g0]
set reference_at [lsearch $core -reference_pin]
if {$reference_at < 0} {
  error "port_hold_reference.tcl: the core clock has no reference register"
}
set top_reference [::fast_arrival [lindex $core [expr {$reference_at + 1}]]]
set port_hold_gap [expr {max(0.0, $top_reference - $flat_reference)}]
puts [format "port_hold_reference: fast corner, top reference %.1f ps, partitions' mean %.1f ps, gap %.1f ps" \
  $top_reference $flat_reference $port_hold_gap]

# EARLIER MINIMUM INPUT DELAYS
# The entry for the same clock and reference is replaced, and the scan inputs keep their shift clock entries.
set port_hold_delay [expr {-($port_hold_gap + $port_hold_margin)}]
set_input_delay {*}$core -min $port_hold_delay -add_delay $port_hold_inputs
puts [format "port_hold_reference: minimum input delay %.1f ps on %d inputs" $port_hold_delay \
  [llength $port_hold_inputs]]
