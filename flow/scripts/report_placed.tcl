# PLACED DESIGN

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out

write_def $out/placed.def

set views [open $out/views.txt w]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $views "lef $lef"
}
foreach lib $::env(SLOW_LIB_FILES) {
  puts $views "lib $lib"
}
close $views
write_verilog $out/placed.v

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
