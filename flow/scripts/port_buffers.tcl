# PORT BUFFERS
# Sign-off wants a buffer between every port and the logic. A repair can take out the buffer that port
# buffering put on a port and hand the port to a gate (occ_in[31] met its pin register's reset gate after
# global routing), so such a port gets a new buffer beside its pin. Hold buffers and inverters count.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend logic $iterm
    }
  }
  if {![llength $logic]} {
    continue
  }

  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$name"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "port_buffer_${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  puts "port_buffers: [$bterm getName] met [[[lindex $logic 0] getInst] getName] directly, buffer added"
  incr added
}

if {$added} {
  global_connect
  detailed_placement
}
