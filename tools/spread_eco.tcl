# CELLS KEPT OUT
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS WITH THE GROUP SPREAD
set_propagated_clock [all_clocks]
source $::env(ADM_SPREAD_SDC)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/spread_eco.spef
write_spef $eco_spef
read_spef $eco_spef

# COPIES OF SHARED DRIVERS
# An input path that misses setup, and meets a net of many loads on its way, gets a copy of that net's driver
# for its own load. The repair below did not do this itself: verdict_ready reaches u_tracker.skid_valid
# through an OR2 gate with 19 loads, and the hold-critical verdict_data registers hang on the same gate.
set wide_net_loads 8
set block [ord::get_db_block]
set copied {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set points [get_property $path_end points]
  if {[string first / [get_full_name [get_property [lindex $points 0] pin]]] >= 0} {
    continue
  }
  set widest 0
  for {set index 1} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    if {$loads > $widest} {
      set widest $loads
      set driver [get_name [get_property $pin instance]]
      set load [get_full_name [get_property [lindex $points $index+1] pin]]
    }
  }
  if {$widest < $wide_net_loads || $driver in $copied} {
    continue
  }

  set original [$block findInst $driver]
  set copy [odb::dbInst_create $block [$original getMaster] "${driver}_copy"]
  set location [$original getLocation]
  $copy setLocation [lindex $location 0] [lindex $location 1]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block "${driver}_copy_net"]
  foreach iterm [$original getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set term [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      [$copy findITerm $term] connect $copy_net
    } else {
      [$copy findITerm $term] connect $net
    }
  }
  set load_iterm [$block findITerm $load]
  $load_iterm disconnect
  $load_iterm connect $copy_net
  puts "spread_eco: $load takes a copy of $driver, whose net has $widest loads"
  lappend copied $driver
}
if {[llength $copied]} {
  global_connect
  detailed_placement
}

# REPAIR ON EXTRACTED WIRES
# Sign-off reads input paths up to 3 ps apart from this repair, hence the margins.
set extraction [list -ext_model_file $::env(RCX_RULES)]
set setup_margin 3
set hold_margin 3
repair_routed_timing -extract_args $extraction -setup_margin $setup_margin -hold_margin $hold_margin -rounds 6

# HOLD BUFFERS ON INPUT PATHS
# The repair leaves some input paths short of hold although their setup could pay for a whole buffer
# (scan_in[4] to its first scan register kept -2.2 ps in shift at FF). An end that misses hold gets one
# buffer in front of its pin, where its setup slack holds the buffer's delay at SS and the margin. The buffers
# are placed and routed without a further repair: a repair round here added hold buffers that sign-off did
# not need (ans_in_data[28] lost 14 ps of setup), and a round undone for too little gain left them unrouted.
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffer_delay 15                ;# ps at SS with a short wire, 23 ps as placed at scan_in[4]
set short_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  if {[string first / [get_full_name [get_property $path_end startpoint]]] >= 0} {
    continue
  }
  set end_pin [get_property $path_end endpoint]
  set setup_slack [tcl::mathfunc::min {*}[lmap setup_end [find_timing_paths -path_delay max -to $end_pin -group_path_count 10] {
    get_property $setup_end slack
  }]]
  if {$setup_slack < $setup_margin + $hold_buffer_delay} {
    continue
  }
  lappend short_ends $end_pin
  puts "spread_eco: hold buffer before [get_full_name $end_pin], hold slack [format %.1f [get_property $path_end slack]] ps, setup slack [format %.1f $setup_slack] ps"
}

if {[llength $short_ends]} {
  follow_edits
  set buffered 0
  foreach end_pin $short_ends {
    incr buffered
    insert_buffer -buffer_cell $hold_buffer -load_pins $end_pin \
      -buffer_name spread_hold$buffered -net_name spread_hold$buffered
  }
  follow_edits -detailed -extract_args $extraction
  global_route -end_incremental
}
