# Cases of the clock tree script's arrival reading (flow/scripts/clock_trees.tcl), run in a plain Tcl shell
# with the database and timer commands stood in by stubs. The timer prints --- for an edge that does not
# reach a pin; such a sink must be left out of the mean, and a port with no arrival at all must stop the
# script. Exits 1 on the first case that fails.
# usage: tclsh tests/cases/clock_trees_parse.tcl [SCRIPT]
set script [expr {[llength $argv] ? [lindex $argv 0] : [file join [file dirname [info script]] ../../flow/scripts/clock_trees.tcl]}]
source $script

# STUBS
# One port whose sinks are the keys of ::reports; each sink's report_arrival text is its value.
namespace eval ord {
  proc get_db_block {} {
    return fake_block
  }
}
proc fake_block {method args} {
  return fake_bterm
}
proc fake_bterm {method args} {
  return fake_net
}
proc ::tree_sinks {net} {
  return [dict keys $::reports]
}
proc get_pins {name} {
  return $name
}
proc report_arrival {scene corner pin} {
  return [dict get $::reports $pin]
}
proc with_output_to_variable {name body} {
  upvar 1 $name text
  set text [uplevel 1 $body]
}

set failures 0
proc case {title reports expected} {
  set ::reports $reports
  if {[catch {::tree_latency clk_g0 200} result]} {
    set result "error: $result"
  }
  if {$expected eq "error"} {
    set ok [string match "error: *no core clock arrival*" $result]
  } else {
    set ok [expr {![string match "error:*" $result] && abs($result - $expected) < 1e-9}]
  }
  puts [format "%-4s %s: %s (expected %s)" [expr {$ok ? "PASS" : "FAIL"}] $title $result $expected]
  if {!$ok} {
    incr ::failures
  }
}

# CASES
case "arrivals at every sink" {
  a/CLK " (clk ^) r 120.00:130.00 f 118.00:128.00"
  b/CLK " (clk ^) r 140.00:150.00 f 138.00:148.00"
} 135.0
case "negative and whole-number arrivals" {
  a/CLK " (clk ^) r -10:-6 f -9:-5"
  b/CLK " (clk ^) r 4:8 f 3:7"
} -1.0
case "one sink the edge does not reach" {
  a/CLK " (clk ^) r 120.00:130.00 f 118.00:128.00"
  b/CLK " (clk ^) r ---:--- f ---:---"
} 125.0
case "a sink with only its late arrival" {
  a/CLK " (clk ^) r 120.00:130.00 f 118.00:128.00"
  b/CLK " (clk ^) r ---:150.00 f ---:148.00"
} 125.0
case "no sink that the edge reaches" {
  a/CLK " (clk ^) r ---:--- f ---:---"
} error
case "no core clock in the report" {
  a/CLK " (shift_ph0 ^) r 120.00:130.00 f 118.00:128.00"
} error

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
