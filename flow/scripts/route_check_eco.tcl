# ROUTING CHECK AND ECO
# The routed repair ahead of the fillers rewires nets after the router's own check. On the top of 2f6396e it
# left two V6 cuts of one net 64 nm apart, which sign-off's routing check found. Every net with a marker loses
# its wires and guides and is routed again, and the stage fails if a marker remains.
proc route_check {name} {
  set report $::env(REPORTS_DIR)/5_3_$name.rpt
  drt::check_drc -output_file $report -marker_name $name
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend nets [string range $source 4 end]
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

set block [ord::get_db_block]
set nets [route_check route_check]
puts "route_check_eco: [llength $nets] nets with a marker: $nets"

if {[llength $nets]} {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      error "route_check_eco: $name is not a routed signal net"
    }
    odb::dbWire_destroy [$net getWire]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt -verbose 1
  set left [route_check route_check_after]
  if {[llength $left]} {
    error "route_check_eco: markers remain on [llength $left] nets: $left"
  }
  puts "route_check_eco: no marker left"
}
