# THROUGH BUS FENCES
# The resizer puts every buffer that it adds behind a fenced register into that register's fence, so the
# repeaters of the through bus ended up in the west column, 200 um short of their loads (869 ps of slew).
# Global placement has put the stage registers into their columns, so the fences are taken off before any
# repair, and legalization keeps the registers where they are.
set ::block [ord::get_db_block]
foreach group [$::block getGroups] {
  if {[string match thru_* [$group getName]]} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    puts "place_top: fence [$group getName] taken off"
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}

# BUFFER TREES
# The controller's scan_enable reaches every scan flop of the top and the scan_en pin of every partition.
# Left to timing repair it became chains of up to 16 buffers (480 ps), so it gets a buffer tree of its own:
# the sinks are gathered in tiles, each tile's buffer drives them, and tiles of three times the size gather
# the buffers of the level below, up to one root buffer. test_mode, which reaches the controller and every
# partition, gets one too: its port buffer drove the whole die (441 ps of slew at sign-off).
set ::dbu [$::block getDbUnitsPerMicron]
set leaf_tile 40.0                    ;# um
set leaf_size 40                      ;# sinks per leaf buffer
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Timing-driven placement may have buffered a net with pairs of inverters.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks behind any buffers and inverters that earlier steps put in, all moved onto the root net. Sinks that
# take the inverted value (test_mode's controller logic) move onto one new inverter, which joins the sinks.
proc gather_sinks {root_net name} {
  set sinks {}
  set inverted_sinks {}
  set old_buffers {}
  set nets [list $root_net 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend old_buffers $inst
        lappend nets [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]
      } elseif {$inverted} {
        lappend inverted_sinks $iterm
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm [concat $sinks $inverted_sinks] {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach iterm $sinks {
    $iterm connect $root_net
  }
  if {[llength $inverted_sinks]} {
    set inverter [odb::dbInst_create $::block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] ${name}_inverted]
    set net [odb::dbNet_create $::block ${name}_inverted_net]
    [$inverter findITerm Y] connect $net
    [$inverter findITerm A] connect $root_net
    foreach iterm $inverted_sinks {
      $iterm connect $net
    }
    lassign [pin_location [lindex $inverted_sinks 0]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend sinks [$inverter findITerm A]
  }
  set partition_pins 0
  foreach iterm $sinks {
    if {[[$iterm getInst] getMaster] eq [[$::block findInst u_pipe0] getMaster]} {
      incr partition_pins
    }
  }
  if {$partition_pins != 8} {
    error "place_top: $name reaches $partition_pins partitions, not 8"
  }
  puts "place_top: $name reaches [llength $sinks] pins, [llength $inverted_sinks] of them inverted,\
    [llength $old_buffers] buffers and inverters removed"
  return $sinks
}

# Each tile's loads are split into runs of at most 'size' along the tile's longer side. A buffer stands
# at the load nearest to the centre of its loads, so that it lands in a channel, never on a partition.
proc build_level {loads tile size master name level} {
  set tiles {}
  foreach load $loads {
    lassign [pin_location $load] x y
    set key "[expr {int($x / ($tile * $::dbu))}],[expr {int($y / ($tile * $::dbu))}]"
    dict lappend tiles $key [list $load $x $y]
  }
  set inputs {}
  set index 0
  dict for {key members} $tiles {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set members [lsort -integer -index $axis $members]
    set runs [expr {([llength $members] + $size - 1) / $size}]
    set per_run [expr {([llength $members] + $runs - 1) / $runs}]
    for {set first 0} {$first < [llength $members]} {incr first $per_run} {
      set run [lrange $members $first [expr {$first + $per_run - 1}]]
      set centre_x [expr {[tcl::mathop::+ {*}[lmap member $run {lindex $member 1}]] / [llength $run]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap member $run {lindex $member 2}]] / [llength $run]}]
      set nearest [lindex [lsort -real -index 0 [lmap member $run {
        list [expr {hypot([lindex $member 1] - $centre_x, [lindex $member 2] - $centre_y)}] [lindex $member 1] [lindex $member 2]
      }]] 0]
      set buffer_name "${name}_level${level}_$index"
      set buffer [odb::dbInst_create $::block $master $buffer_name]
      set net [odb::dbNet_create $::block "${buffer_name}_net"]
      [$buffer findITerm Y] connect $net
      foreach member $run {
        set load [lindex $member 0]
        $load disconnect
        $load connect $net
      }
      $buffer setLocation [expr {int([lindex $nearest 1])}] [expr {int([lindex $nearest 2])}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
    }
  }
  puts "place_top: $name level $level, [llength $inputs] buffers of [$master getName]"
  return $inputs
}

proc build_tree {root_net name} {
  upvar leaf_tile leaf_tile leaf_size leaf_size leaf_master leaf_master branch_master branch_master
  set loads [build_level [gather_sinks $root_net $name] $leaf_tile $leaf_size $leaf_master $name 1]
  set tile $leaf_tile
  set level 1
  while {[llength $loads] > 1} {
    set tile [expr {3 * $tile}]
    incr level
    set loads [build_level $loads $tile 16 $branch_master $name $level]
  }
  [lindex $loads 0] connect $root_net
}

# STAGGER GATE ENABLES
# A stagger gate's enable is its register ORed with the inverse of test_mode, and test_mode comes from its pin
# in the late part of the cycle, with the gates early on the clock tree. Global placement left some of these
# ORs and registers 260 um from their gates, so both move next to the gate before the test_mode tree gathers
# its sinks.
set moved 0
foreach gate [$::block getInsts] {
  if {![string match "u_tcc.u_gate_*" [$gate getName]] || ![string match "ICG*" [[$gate getMaster] getName]]} {
    continue
  }
  lassign [pin_location [$gate findITerm ENA]] x y
  set net [[$gate findITerm ENA] getNet]
  set logic {}
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match "u_tcc.enable_*" [$driver getName]]} {
      break
    }
    lappend logic $driver
    set net "NULL"
    if {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match "u_tcc.enable_*" [[$other getInst] getName]]} {
              lappend logic [$other getInst]
            }
          }
        }
      }
    }
  }
  foreach inst $logic {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "place_top: $moved cells of the stagger gates' enables moved to their gates"

# SCAN ENABLE
# The root is the first driver ahead of the partitions' scan_en pins that is neither a buffer nor an
# inverter.
set root_net [[[$::block findInst u_pipe0] findITerm scan_en] getNet]
while 1 {
  set driver "NULL"
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![is_repeater $driver]} {
    break
  }
  set root_net [[$driver findITerm A] getNet]
}
build_tree $root_net scan_enable

# TEST MODE
# The port keeps a buffer of its own ahead of the tree.
set port_net [[$::block findBTerm test_mode] getNet]
insert_buffer -net [$port_net getName] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name port_buffer_test_mode -net_name port_buffer_test_mode
set port_buffer [[lindex [[[$::block findBTerm test_mode] getNet] getITerms] 0] getInst]
build_tree [output_net $port_buffer] test_mode
global_connect
