# OUTLINE

# Two rows of four partitions face a spine between them. Channels of
# ADM_CHANNEL separate the columns and line the west and east edges, and a
# band of ADM_EDGE_BAND lies between each row and its outer die edge. The flow
# sources this file inside a procedure, so the names that the procedures below
# share are global.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::x_step 0.432                    ;# site width 0.054 and M5 pitch 0.048
set ::y_step 0.27                     ;# row height

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Channels and the spine may not be wider than given, so they are rounded
# down to the grid.
set channel [snap_down $::env(ADM_CHANNEL) $::x_step]
set spine [snap_down $::env(ADM_SPINE) $::y_step]
set edge_band [snap $::env(ADM_EDGE_BAND) $::y_step]

set partitions {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] eq "adm_pipe"} {
    lappend partitions $inst
  }
}
set partitions [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 8} {
  error "floorplan: expected 8 partitions, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]

set die_width [expr {4 * $width + 5 * $channel}]
set die_height [expr {2 * $height + $spine + 2 * $edge_band}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $width $height $die_width $die_height [expr {$die_height / $die_width}]]

# The stock floorplan step repairs timing after this script without the list
# of cells that are kept out, so the list is set here.
set_dont_use $::env(DONT_USE_CELLS)

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# PARTITIONS

# u_pipe0 to u_pipe3 form the north row from west to east and u_pipe4 to
# u_pipe7 the south row. Every partition has its pins on its own south edge,
# so the north row stays R0 and the south row is mirrored (MX) to face the
# spine. Widths are on the site and M5 grid and heights on the row grid, so
# every origin is too and the mirrored copies keep their pins on the top's
# tracks.
set north_y [expr {$edge_band + $height + $spine}]
set south_y $edge_band
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$channel + $column * ($width + $channel)}]
  set north [lindex $partitions $column]
  set south [lindex $partitions [expr {$column + 4}]]
  place_macro -macro_name [$north getName] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [$south getName] -location [list $x $south_y] -orientation MX -exact
  $north setPlacementStatus FIRM
  $south setPlacementStatus FIRM
}
puts [format "floorplan: spine %.3f um wide" [expr {$north_y - $south_y - $height}]]

# THROUGH BUS

# The first stage of the through bus is fenced into the west column and the
# second into the east column, so that the long wire between them is a whole
# cycle's register-to-register path and each port keeps a short one.
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc pin_net {inst direction} {
  foreach term [$inst getITerms] {
    if {($direction eq "in" && [$term isInputSignal]) || ($direction eq "out" && [$term isOutputSignal])} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# Registers a few buffers away from the ports, from a port forward
# (direction in) or back from a port to its driver (direction out).
proc port_registers {port_pattern direction} {
  set registers {}
  set back [expr {$direction eq "in" ? "out" : "in"}]
  foreach bterm [$::block getBTerms] {
    if {![string match $port_pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {($direction eq "in" && ![$iterm isInputSignal]) || ($direction eq "out" && ![$iterm isOutputSignal])} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend registers $inst
        } else {
          set next [pin_net $inst $back]
        }
        break
      }
      set net $next
    }
  }
  return $registers
}

proc fence {name flops x1 x2} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $::dbu)}] 0 \
    [expr {round($x2 * $::dbu)}] [[$::block getDieArea] yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "floorplan: %d registers fenced in %s from %.3f to %.3f um" [llength $flops] $name $x1 $x2]
}

fence thru_west [port_registers thru_in* in] 0 $channel
fence thru_east [port_registers thru_out* out] [expr {$die_width - $channel}] $die_width
