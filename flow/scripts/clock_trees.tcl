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

# Mean of early and late arrival of the core clock's rising edge in one report_arrival text, or an empty
# string where the report gives none. The timer prints --- for an edge that does not reach the pin, so only
# a signed decimal counts as an arrival.
proc ::arrival_mean {text} {
  set number {-?[0-9]+(?:\.[0-9]+)?}
  if {[regexp "\\(clk \\^\\) r ($number):($number)(?=\\s|$)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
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
    set mean [::arrival_mean $text]
    if {$mean ne ""} {
      set total [expr {$total + $mean}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock_trees.tcl: no core clock arrival at the sinks of $port"
  }
  return [expr {$total / $count}]
}
