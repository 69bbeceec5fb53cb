# Run after the first global placement and before repair, on a block that scan_swap.tcl has swapped.
set block [ord::get_db_block]
set level [$block getName]

# CHAINS OF THE LEVEL
# Partition chain c (4 per group) runs from scan_in[c] to scan_out[c]. The top's own chains are bits 128 to 135
# of its scan ports, 2 per group. A partition's clock ports are its groups, and the top's groups are the outputs
# of its own four stagger gates.
if {$level eq "adm_pipe"} {
  set chains_per_group 4
  set first_bit 0
} elseif {$level eq "adm_top"} {
  set chains_per_group 2
  set first_bit 128
} else {
  error "scan_stitch.tcl: unknown level $level"
}

# Hooks are sourced inside a procedure, so these take what they need as arguments.
proc scan_clock_group {level net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {$level eq "adm_pipe" && [regexp {^clk_g([0-3])$} [$bterm getName] -> group]} {
        return $group
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {$level eq "adm_top" && [regexp {u_gate_top_g([0-3])} [$inst getName] -> group]} {
      return $group
    }
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY GROUP
foreach group {0 1 2 3} {
  set flops($group) {}
}
set group_of_net [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $group_of_net $net_name]} {
    dict set group_of_net $net_name [scan_clock_group $level $clock_net]
  }
  set group [dict get $group_of_net $net_name]
  if {$group eq ""} {
    error "scan_stitch.tcl: the clock of [$inst getName] comes from no stagger group"
  }
  lappend flops($group) [list [$inst getName] {*}[$inst getLocation]]
}

# PORT SIDE
# Chains start and end at the port side of the block, so each chain runs out from it and back.
proc scan_port_location {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set die [$block getDieArea]
  return [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}

set die [$block getDieArea]
lassign [scan_port_location $block "scan_in\[$first_bit\]"] pin_x pin_y
set edge_distance_y [expr {min($pin_y - [$die yMin], [$die yMax] - $pin_y)}]
set edge_distance_x [expr {min($pin_x - [$die xMin], [$die xMax] - $pin_x)}]
if {$edge_distance_y <= $edge_distance_x} {
  set across 1
  set along 2
  set origin $pin_y
} else {
  set across 2
  set along 1
  set origin $pin_x
}

# ORDER
# Each group is cut into strips across the port edge, one chain per strip. A chain runs out from the
# edge through one half of its strip and back through the other half.
set chains {}
foreach group {0 1 2 3} {
  set members [lsort -integer -index $across $flops($group)]
  set count [llength $members]
  for {set slice 0} {$slice < $chains_per_group} {incr slice} {
    set start [expr {$slice * $count / $chains_per_group}]
    set end [expr {($slice + 1) * $count / $chains_per_group - 1}]
    set strip [lrange $members $start $end]
    set middle [expr {[llength $strip] / 2}]
    set outward {}
    set inward {}
    foreach flop [lrange $strip 0 [expr {$middle - 1}]] {
      lappend outward [list [expr {abs([lindex $flop $along] - $origin)}] [lindex $flop 0]]
    }
    foreach flop [lrange $strip $middle end] {
      lappend inward [list [expr {abs([lindex $flop $along] - $origin)}] [lindex $flop 0]]
    }
    set order {}
    foreach item [lsort -integer -index 0 $outward] {
      lappend order [lindex $item 1]
    }
    foreach item [lsort -integer -decreasing -index 0 $inward] {
      lappend order [lindex $item 1]
    }
    lappend chains [list [expr {$group * $chains_per_group + $slice}] $group $order]
  }
}

# WIRING
# SDFH has only QN, so every stage stores the complement of the one before it.
proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    odb::dbNet_destroy $net
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

set scan_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach chain $chains {
  lassign $chain index group order
  set bit [expr {$first_bit + $index}]
  if {![llength $order]} {
    error "scan_stitch.tcl: chain $index of group $group is empty"
  }

  # The RTL leaves scan_in unread, so port buffering gave it no buffer. Each chain gets one at its port,
  # so that the wire to the first flop is driven by a cell and repair can add hold delay behind it.
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_in_buffer_$bit"]
  $buffer setLocation {*}[scan_port_location $block "scan_in\[$bit\]"]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_chain_$bit"]
  [$buffer findITerm Y] connect $net
  foreach name $order {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [scan_output_net $block $inst]
  }

  # The last flop also drives its own functional loads, and port buffering ran before the stitch, so the
  # port gets a buffer of its own beside that flop. Without it the flop's QN drives the port wire at a
  # slew of about 200 ps.
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_out_buffer_$bit"]
  $buffer setLocation {*}[[$block findInst [lindex $order end]] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
  [$buffer findITerm Y] connect $port_net

  # The RTL ties scan_out low. The tie cell, and any buffer after it, goes once nothing else reads its net.
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $port_net
  scan_remove_unread $old_net
}
global_connect

# CHAIN DEFINITIONS
if {[info exists ::env(SCAN_CHAIN_DIR)]} {
  set chain_dir $::env(SCAN_CHAIN_DIR)
} else {
  set chain_dir $::env(RESULTS_DIR)
}
set chain_file [file join $chain_dir ${level}_scan_chains.tsv]
set file [open $chain_file w]
puts $file "# $level: each chain shifts from scan_in to scan_out on the rising edge of its group's clock."
puts $file "# Every cell is an SDFH with only QN, so each position stores the complement of the one before it."
puts $file "# chain INDEX SCAN_IN SCAN_OUT GROUP LENGTH, then cell CHAIN POSITION INSTANCE from scan_in on"
set total 0
foreach chain $chains {
  lassign $chain index group order
  set bit [expr {$first_bit + $index}]
  puts $file "chain\t$index\tscan_in\[$bit\]\tscan_out\[$bit\]\t$group\t[llength $order]"
  incr total [llength $order]
}
foreach chain $chains {
  lassign $chain index group order
  set position 0
  foreach name $order {
    puts $file "cell\t$index\t[incr position]\t$name"
  }
}
close $file

# BALANCE
set mean [expr {double($total) / [llength $chains]}]
set lengths [lmap chain $chains {llength [lindex $chain 2]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $level, [llength $chains] chains, $total flops, lengths $shortest to $longest (mean [format %.1f $mean]), written to $chain_file"
if {$shortest < 0.9 * $mean || $longest > 1.1 * $mean} {
  puts "scan_stitch: warning: chain lengths leave 10 % of the mean; balance the stagger groups"
}
