# DESIGN OF THE STAGE
# Placement is timed with ideal clocks, later stages with the built tree, global routing with the routes'
# estimated parasitics and detailed routing with extracted ones.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set routed [expr {$stage eq "5_2_route"}]
# Detailed routing writes no constraints of its own, so it is read with those of global routing.
load_design $stage.odb [expr {$routed ? "5_1_grt.sdc" : "$stage.sdc"}]
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  # The timer takes extracted parasitics through SPEF.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $::env(REPORT_DIR)
  write_spef $::env(REPORT_DIR)/$::env(REPORT_NAME).spef
  read_spef $::env(REPORT_DIR)/$::env(REPORT_NAME).spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out $::env(REPORT_DIR)
set name $::env(REPORT_NAME)
file mkdir $out

write_def $out/$name.def

set views [open $out/views.txt w]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $views "lef $lef"
}
foreach lib $::env(SLOW_LIB_FILES) {
  puts $views "lib $lib"
}
close $views
write_verilog $out/$name.v

# FIGURES

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr instances
}

set figures [open $out/figures.txt w]
puts $figures [format "instances %d" $instances]
puts $figures [format "core_area_um2 %.1f" $core_area]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Threshold mix over the logic cells, taps and macros aside
set vt_count [dict create R 0 L 0 SL 0]
set logic_cells 0
set scan_flops 0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $figures [format "logic_cells %d" $logic_cells]
puts $figures [format "scan_flops %d" $scan_flops]
foreach {vt name} {R rvt L lvt SL slvt} {
  puts $figures [format "%s_pct %.1f" $name [expr {100.0 * [dict get $vt_count $vt] / max(1, $logic_cells)}]]
}
puts $figures [format "hold_buffers %d" $hold_buffers]
puts $figures [format "hold_buffer_area_pct %.1f" [expr {100.0 * $hold_area / $cell_area}]]

# Mean latency of each group port's tree, where the level has group ports and a tree
if {[string index $stage 0] >= 4 && [$block findBTerm clk_g0] ne "NULL"} {
  source [file join [file dirname [info script]] clock_trees.tcl]
  foreach port {clk_g0 clk_g1 clk_g2 clk_g3} {
    puts $figures [format "latency_ps_%s %.1f" $port [::tree_latency $port 200]]
  }
}

# Overflow left by the last global route in the stage's log: the total of a full route's final report, or
# what an incremental route left over the adjusted capacity
if {[string index $stage 0] >= 5 && !$routed} {
  set overflow unknown
  set log [open $::env(LOG_DIR)/$stage.log]
  foreach line [split [read $log] "\n"] {
    if {[regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $line -> tracks]} {
      set overflow $tracks
    } elseif {[regexp {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $line -> tracks]} {
      set overflow $tracks
    }
  }
  close $log
  puts $figures "overflow_tracks $overflow"
}

# Violations that the router's last iteration left, one marker each in its report
if {$routed} {
  set violations 0
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  puts $figures "drc_violations $violations"
}

foreach corner $::env(CORNERS) {
  puts $figures [format "wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
  puts $figures [format "tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $figures [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
}
close $figures

# REPORTS

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_paths.rpt
check_setup -verbose > $out/check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_placement -verbose -report_file_name $out/check_placement.rpt
