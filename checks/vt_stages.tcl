# THRESHOLD MIX BY STAGE: one database
# Writes each standard cell instance of the database VT_DB with its master to VT_OUT, one "name master" line
# each; checks/vt_stages reads these files. Blocks and memories are left out.
foreach name {VT_DB VT_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "vt_stages.tcl: $name is not set"
    exit 1
  }
}
read_db $::env(VT_DB)
set stream [open $::env(VT_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  puts $stream "[$inst getName] [$master getName]"
  incr count
}
close $stream
if {$count == 0} {
  puts stderr "vt_stages.tcl: no standard cells in $::env(VT_DB)"
  exit 1
}
