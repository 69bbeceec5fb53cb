foreach library [split [string trim $::env(IR_LIBERTY)] \n] {
  read_liberty $library
}
foreach lef [split [string trim $::env(IR_LEF)] \n] {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set mode $::env(IR_MODE)

# WIRE RESISTANCE
# The layout is sign-off's DEF, and the LEF gives no resistances, so the
# platform's values are set as the flow sets them. M8 and M9 have none there,
# so they get the extraction rules' values.
source $::env(IR_PLATFORM_RC)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# FIXED POWERS
# Instance powers in watts, a line each, from the caller: the memories, the
# partitions at the top and, in func, every cell from the workload's table.
set fixed 0
set total 0.0
set channel [open $::env(IR_INSTANCE_POWER)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name power
  # A database read from DEF keeps the escapes of bus brackets in names.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ir_drop: no instance $name in the database"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  incr fixed
  set total [expr {$total + $power}]
}
close $channel
puts "IR fixed_instances $fixed"
puts "IR instances [llength [$block getInsts]]"
puts "IR fixed_power_w $total"

# SHIFT ACTIVITY
# Every scan flop and scan input toggles on half the shift cycles. The other
# inputs are held by the tester, and the clocks come from the SDC's shift mode.
if {$mode eq "shift"} {
  read_spef $::env(IR_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(IR_SDC)
  set_power_activity -input -activity 0.0
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5 -clock shift_ph0
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set scan_outputs [get_pins -of_objects $scan_flops -filter "direction == output"]
  set_power_activity -pins $scan_outputs -activity 0.5 -duty 0.5 -clock shift_ph0
  puts "IR scan_flops [llength $scan_flops]"
  report_power
}

# BUMP PADS
# The solver feeds every top-layer shape that a pad touches, even one that
# only meets the pad's edge (the inner straps of the neighbouring M9 pairs at
# the top), and it still feeds the grid from a pad that touches nothing,
# without a warning. Each pad is therefore passed 10 nm smaller, and a pad over
# no shape of its rail is an error.
set dbu [$block getDbUnitsPerMicron]
set margin 0.01
foreach net {VDD VSS} {
  if {![info exists ::env(IR_SOURCES)]} {
    continue
  }
  set shapes {}
  set top 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top} {
        set top $level
        set shapes {}
      }
      if {$level == $top} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set pads [open [string map [list NET $net] $::env(IR_SOURCES)]]
  set sources [open $::env(IR_OUT)/$net.pads.csv w]
  set count 0
  set fed 0
  while {[gets $pads line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line ,] x y size volts
    set size [expr {$size - 2 * $margin}]
    set half [expr {round($size / 2.0 * $dbu)}]
    set center_x [expr {round($x * $dbu)}]
    set center_y [expr {round($y * $dbu)}]
    set covered 0
    foreach shape $shapes {
      lassign $shape x_min y_min x_max y_max
      if {$x_min < $center_x + $half && $x_max > $center_x - $half
          && $y_min < $center_y + $half && $y_max > $center_y - $half} {
        incr covered
      }
    }
    if {$covered == 0} {
      error "ir_drop: the $net pad at ([string trim $x], [string trim $y]) covers no shape of the net on its top layer"
    }
    puts $sources [format "%.3f, %.3f, %.3f, %s" $x $y $size [string trim $volts]]
    incr count
    incr fed $covered
  }
  close $pads
  close $sources
  puts "IR pads $net $count on $fed shapes"
}

# DROP PER RAIL
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set sources {}
  if {[info exists ::env(IR_SOURCES)]} {
    set sources [list -vsrc $::env(IR_OUT)/$net.pads.csv]
  }
  analyze_power_grid -net $net {*}$sources -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
puts "IR done"
