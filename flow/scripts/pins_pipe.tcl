# SPINE EDGE PINS

# Every pin sits on M5 along the spine edge, which is y = 0 in the partition's
# own frame, in both rows. The order follows the data flow from the egress
# view on the west to the ingress view and tracker on the east. Clocks, reset
# and test ports take the middle, next to the crossbar planes.
set pin_order {
  release_valid release_data release_ready
  req_in_valid req_in_src req_in_data req_in_credit
  ans_out_valid ans_out_dst ans_out_data
  crd_out_valid crd_out_dst crd_out_data crd_out_credit
  occ_out occ_in
  clk_g1 clk_g3 rst_n pipe_id test_mode scan_en scan_in scan_out clk_g2 clk_g0
  crd_in_valid crd_in_data crd_in_credit
  req_out_valid req_out_dst req_out_data req_out_credit
  ans_in_valid ans_in_data
  verdict_valid verdict_data verdict_ready
  desc_valid desc_data desc_ready
}
set corner_margin 2.0                 ;# um kept free at both ends of the edge
set track_offset 0.012
set track_pitch 0.048
set strap_clearance 0.072             ;# um from a strap edge to a pin centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Group the ports by bus name, bits in ascending order.
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit 0
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus $name
  }
  dict lappend buses $bus [list $bit $name]
}

set ordered {}
foreach bus $pin_order {
  if {![dict exists $buses $bus]} {
    error "pins: port $bus is missing from the netlist"
  }
  foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
    lappend ordered [lindex $bit 1]
  }
  dict unset buses $bus
}
if {[dict size $buses] > 0} {
  error "pins: no place given for [dict keys $buses]"
}

# Tracks clear of the M5 supply straps.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
    }
  }
}

set tracks {}
set first [expr {int(ceil(($corner_margin - $track_offset) / $track_pitch))}]
set last [expr {int(floor(($die_width - $corner_margin - $track_offset) / $track_pitch))}]
for {set k $first} {$k <= $last} {incr k} {
  set x [expr {$track_offset + $k * $track_pitch}]
  set free 1
  foreach strap $straps {
    lassign $strap x1 x2
    if {$x > $x1 - $strap_clearance && $x < $x2 + $strap_clearance} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

set pin_count [llength $ordered]
set track_count [llength $tracks]
if {$track_count < 2 * $pin_count} {
  error "pins: $pin_count pins need at least [expr {2 * $pin_count}] free M5 tracks, found $track_count"
}
puts "pins: $pin_count pins on $track_count free M5 tracks of the spine edge"

# Spread evenly, so that no two pins share a track or its neighbour.
set index 0
foreach name $ordered {
  set x [lindex $tracks [expr {int(($index + 0.5) * $track_count / $pin_count)}]]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}

# SUPPLY PINS

# Core and die are one box, so the rails run to the die edge and the grid
# makes pins of their ends there. The top joins the partition on its M5
# straps only, so the supply pins keep those alone.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set straps {}
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "M5"} {
        lappend straps [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
  }
}
