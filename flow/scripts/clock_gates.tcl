# CLOCK GATES
# The tree builder puts a buffer behind every functional clock gate and pads the other branches to the gated
# ones. The kit's x1 gate takes about 40 ps at the slow corner to drive that buffer, so the gates are sized up
# before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "clock_gates: $resized clock gates sized to [$gate_master getName]"
