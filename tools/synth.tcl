# Run from the repository root: gatesyn tools/synth.tcl LEVEL OUT_DIR [THREADS [PARTITION_LIB]]
lassign $argv level out_dir threads partition_lib
if {$level ni {adm_pipe adm_top}} {
  error "synth.tcl: level must be adm_pipe or adm_top, not '$level'"
}
if {$threads eq ""} {
  set threads 4
}
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# The slow corner in three thresholds. A standard cell file comes first, since the first file sets the
# units (ps, fF). The memory macros' files are in ns and pF and come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeregfile_32x46 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}
foreach macro $macros {
  lappend libs $platform/lib/NLDM/$macro.lib
}

# The top reads the placed partition's slow view where there is one; without it the partition is a black
# box whose pins get guessed times.
if {$partition_lib ne ""} {
  lappend libs $partition_lib
}
read_liberty {*}$libs

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
read_lef {*}$lefs

# CELLS
# The platform's small cells stay barred, as in layout. Scan flops come in with the scan swap, and DFFHQx4
# has no scan twin, so every register maps to DFFHQN (SDFH after the swap). No latches, no falling edge,
# no asynchronous reset. Clock gating stays off, so the only clock gates are those the RTL places.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# Each constant output gets a tie cell of its own, which the scan stitch removes from scan_out.
set_tie_cells -per_port

# REGISTERS
# Every register of the RTL keeps its name and stores its own value, so that the netlist pairs register
# by register with the RTL. This must hold from the first synthesis, before the floorplan is sized.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources [lsort [glob rtl/*.sv]]
if {$level eq "adm_top"} {
  read_rtl -top adm_top -blackbox adm_pipe {*}$sources
} else {
  read_rtl -top adm_pipe {*}$sources
}

read_sdc -read_dir /opt/signoff sdc/$level.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
