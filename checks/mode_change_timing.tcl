set pipe_dir $::env(MODE_PIPE_DIR)
set top_dir $::env(MODE_TOP_DIR)
set corner $::env(MODE_CORNER)

# LIBRARIES
foreach library [split [string trim $::env(MODE_LIBERTY)] \n] {
  read_liberty $library
}

# NETLISTS AND PARASITICS
read_verilog $pipe_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design adm_top
set partitions [get_cells -filter "ref_name == adm_pipe" *]
puts "MODE partitions [llength $partitions]"
read_spef $top_dir/parasitics/$corner.spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $pipe_dir/parasitics/$corner.spef
}

# CONSTRAINTS
# Without SIGNOFF_MODE the constraints hold every mode at once and leave test_mode free, as the flow reads them.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set typical_macros [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

# PATHS FROM TEST_MODE
set port [get_ports test_mode]
foreach side {max min} {
  set paths [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set missed 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr missed
    }
  }
  puts "MODE $side endpoints [llength $paths] missed $missed worst [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
  report_checks -from $port -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1
}
puts "MODE done"
