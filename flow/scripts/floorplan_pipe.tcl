# OUTLINE

# The partition takes CORE_UTILIZATION from the netlist and the aspect that
# makes the die 4:3. A die of four columns and two rows with channels c, spine
# s and edge bands b has height 2h + s + 2b and width 4w + 5c, so for the
# aspect r the partition's height is h = 2rw + (5cr - s - 2b)/2. The height is
# never less than the taller macro column over a band for the port registers.
# The flow sources this file inside a procedure, so the names that the
# procedures below share are global.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set port_band 16.0                    ;# um between the columns' foot and the spine edge
set aspect $::env(ADM_DIE_ASPECT)
set channel $::env(ADM_CHANNEL)
set spine $::env(ADM_SPINE)
set edge_band $::env(ADM_EDGE_BAND)
set width_step 0.432                  ;# site width 0.054 and M5 pitch 0.048
set height_step 2.16                  ;# row height 0.27 and M4 pitch 0.048

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

set egress_banks [macros_of fakeregfile_64x64]
set ingress_banks [macros_of fakeregfile_32x46]
set ingress_threshold [macros_of fakeram7_128x64]
set egress_threshold [macros_of fakeram7_256x32]
foreach {group count} [list egress_banks 4 ingress_banks 4 ingress_threshold 1 egress_threshold 1] {
  if {[llength [set $group]] != $count} {
    error "floorplan: expected $count macros for $group, found [llength [set $group]]"
  }
}

set west_height 0.0
foreach inst $egress_banks {
  set west_height [expr {$west_height + [lindex [master_size $inst] 1]}]
}
set east_height [lindex [master_size $egress_threshold] 1]
foreach inst $ingress_banks {
  set east_height [expr {$east_height + [lindex [master_size $inst] 1]}]
}
set column_height [expr {max($west_height, $east_height)}]

set cell_area 0.0
foreach inst [$::block getInsts] {
  lassign [master_size $inst] w h
  set cell_area [expr {$cell_area + $w * $h}]
}

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set slope [expr {2.0 * $aspect}]
set offset [expr {(5.0 * $channel * $aspect - $spine - 2.0 * $edge_band) / 2.0}]
set core_area [expr {$cell_area / $utilization}]
set width [expr {(-$offset + sqrt($offset * $offset + 4.0 * $slope * $core_area)) / (2.0 * $slope)}]
set height [expr {max($slope * $width + $offset, $column_height + $halo_y + $port_band)}]
set core_height [snap_up $height $height_step]
set core_width [snap_up [expr {$core_area / $core_height}] $width_step]
puts [format "floorplan: %.1f um2 of cells and macros, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / $core_width / $core_height}]]

# The partition abuts nothing, so die and core are one box and every macro
# can sit flush with an edge.
# The stock floorplan step repairs timing after this script without the list
# of cells that are kept out, so the list is set here.
set_dont_use $::env(DONT_USE_CELLS)

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# MACRO COLUMNS

# Macro origins stay on the 0.048 um grid so that their M4 pins sit on tracks.
# The register files' M4 obstructions reach their edges and count as wide
# metal, so macros in a column either abut or stand 0.072 um apart. A bank
# whose height is off the grid would otherwise leave a gap of 0.032 um.
set ::pin_grid 0.048
set ::wide_spacing 0.072

proc place_column {insts x_left x_right orientation y_top} {
  foreach inst $insts {
    lassign [master_size $inst] w h
    set y [snap_down [expr {$y_top - $h}] $::pin_grid]
    set gap [expr {$y_top - $h - $y}]
    if {$gap > 0.001 && $gap < $::wide_spacing} {
      set y [expr {$y - $::pin_grid}]
    }
    if {$x_left ne ""} {
      set x $x_left
    } else {
      set x [expr {$x_right - $w}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set y_top $y
  }
  return $y_top
}

# Egress banks on the west edge, mirrored so that their pins face east. The
# ingress banks and then the egress threshold macro fill the east edge in R0,
# whose pins face west. Both columns hang from the outer edge, away from the
# spine, so that the band along the spine edge stays open for the ports.
place_column $egress_banks 0 "" MY $core_height
place_column [concat $ingress_banks $egress_threshold] "" $core_width R0 $core_height

# The ingress threshold macro sits at the outer edge midway between the
# columns, its pins facing the ingress banks.
lassign [master_size $ingress_threshold] w h
set west_face [expr {[lindex [master_size [lindex $egress_banks 0]] 0] + $halo_x}]
set east_face [expr {$core_width - [lindex [master_size [lindex $ingress_banks 0]] 0] - $halo_x}]
set x [snap_down [expr {($west_face + $east_face - $w) / 2.0}] $width_step]
set y [snap_down [expr {$core_height - $h}] $::pin_grid]
place_macro -macro_name [$ingress_threshold getName] -location [list $x $y] -orientation MY -exact

foreach inst [concat $egress_banks $ingress_banks $egress_threshold $ingress_threshold] {
  $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES

# A gap narrower than channel_limit between two macros, or between a macro and
# the core edge, would fill with cells that reach their loads only through the
# gap. Such gaps get a soft blockage so that global placement leaves them to
# the router and the repair buffers.
set channel_limit 10.0

proc bbox_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc add_soft_blockage {x1 y1 x2 y2} {
  if {$x2 - $x1 < 0.1 || $y2 - $y1 < 0.1} {
    return
  }
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  $blockage setSoft
  puts [format "floorplan: soft blockage %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
}

set macros [concat $egress_banks $ingress_banks $egress_threshold $ingress_threshold]
set boxes {}
foreach inst $macros {
  lappend boxes [bbox_um $inst]
}
lappend boxes [list -1 0 0 $core_height] [list $core_width 0 [expr {$core_width + 1}] $core_height]
lappend boxes [list 0 $core_height $core_width [expr {$core_height + 1}]]

foreach a $boxes {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $boxes {
    lassign $b bx1 by1 bx2 by2
    set gap_x [expr {$bx1 - $ax2}]
    set overlap_y1 [expr {max($ay1, $by1)}]
    set overlap_y2 [expr {min($ay2, $by2)}]
    if {$gap_x > 0.0 && $gap_x < $channel_limit && $overlap_y2 > $overlap_y1} {
      add_soft_blockage $ax2 $overlap_y1 $bx1 $overlap_y2
    }
    set gap_y [expr {$by1 - $ay2}]
    set overlap_x1 [expr {max($ax1, $bx1)}]
    set overlap_x2 [expr {min($ax2, $bx2)}]
    if {$gap_y > 0.0 && $gap_y < $channel_limit && $overlap_x2 > $overlap_x1} {
      add_soft_blockage $overlap_x1 $ay2 $overlap_x2 $by1
    }
  }
}
