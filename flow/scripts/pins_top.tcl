# TOP PORTS BY EDGE

# Each pipeline's links sit over the column of its partitions: descriptors and
# verdicts on the north edge, releases on the south edge, both rows' pipelines
# side by side. A partition's scan ports take the edge of its own row, and
# the top's own chains and the test controls sit over the middle channel. The
# through bus enters on the west edge and leaves on the east edge, and the
# clock and reset enter at the west end of the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# The flow sources this file inside a procedure, so the names that
# place_stretch reads are global.
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]
set ::track_pitch 0.064               ;# M6 and M7
set ::track_offset 0.016
set ::end_margin 2.0                  ;# um kept free at the ends of a stretch

proc bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Spread the ports evenly over free tracks from 'low' to 'high' along one edge.
proc place_stretch {names edge low high} {
  set layer [expr {$edge in {north south} ? "M7" : "M6"}]
  set first [expr {int(ceil(($low + $::end_margin - $::track_offset) / $::track_pitch))}]
  set last [expr {int(floor(($high - $::end_margin - $::track_offset) / $::track_pitch))}]
  set tracks [expr {$last - $first + 1}]
  if {$tracks < 2 * [llength $names]} {
    error "pins: [llength $names] ports need [expr {2 * [llength $names]}] tracks on the $edge edge from $low to $high um"
  }
  set index 0
  foreach name $names {
    set position [expr {$::track_offset + ($first + int(($index + 0.5) * $tracks / [llength $names])) * $::track_pitch}]
    switch $edge {
      north {set location [list $position $::die_height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $::die_width $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Column spans from the north row of partitions, west to east.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "adm_pipe"} {
    set box [$inst getBBox]
    if {[$box yMin] > [$die yMax] / 2} {
      lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [$box yMin]]
    } else {
      set spine_low [expr {double([$box yMax]) / $dbu}]
    }
  }
}
set columns [lsort -real -index 0 $columns]
set spine_high [expr {double([lindex $columns 0 2]) / $dbu}]

# NORTH AND SOUTH EDGES
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex $columns $column] low high
  set north {}
  set south {}
  foreach pipe [list $column [expr {$column + 4}]] {
    lappend north desc_valid\[$pipe\] {*}[bits desc_data [expr {64 * $pipe}] 64] desc_ready\[$pipe\]
    lappend north verdict_valid\[$pipe\] {*}[bits verdict_data [expr {16 * $pipe}] 16] verdict_ready\[$pipe\]
    lappend south release_valid\[$pipe\] {*}[bits release_data [expr {48 * $pipe}] 48] release_ready\[$pipe\]
  }
  lappend north {*}[bits scan_in [expr {16 * $column}] 16] {*}[bits scan_out [expr {16 * $column}] 16]
  lappend south {*}[bits scan_in [expr {16 * ($column + 4)}] 16] {*}[bits scan_out [expr {16 * ($column + 4)}] 16]
  place_stretch $north north $low $high
  place_stretch $south south $low $high
}

set middle_low [lindex $columns 1 1]
set middle_high [lindex $columns 2 0]
place_stretch [list test_mode scan_en {*}[bits scan_in 128 4] {*}[bits scan_out 128 4]] north $middle_low $middle_high
place_stretch [list {*}[bits scan_in 132 4] {*}[bits scan_out 132 4]] south $middle_low $middle_high

# WEST AND EAST EDGES
place_stretch [list clk rst_n] west $spine_low $spine_high
set half 256
place_stretch [bits thru_in 0 $half] west 0 $spine_low
place_stretch [bits thru_in $half $half] west $spine_high $::die_height
place_stretch [bits thru_out 0 $half] east 0 $spine_low
place_stretch [bits thru_out $half $half] east $spine_high $::die_height

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: no place given for [$bterm getName]"
  }
}
