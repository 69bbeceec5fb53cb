# Sinks of a clock port's tree: register and macro clock pins behind its buffers, inverters and clock gates
proc ::tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Mean of early and late arrival of the core clock's rising edge at the slow corner, over a spread sample
# of a port's sinks
proc ::tree_latency {port sample} {
  set block [ord::get_db_block]
  set sinks [::tree_sinks [[$block findBTerm $port] getNet]]
  set step [expr {max(1, [llength $sinks] / $sample)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set pin [get_pins [lindex $sinks $index]]
    with_output_to_variable text {report_arrival -scene slow $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock_trees.tcl: no core clock arrival at the sinks of $port"
  }
  return [expr {$total / $count}]
}
