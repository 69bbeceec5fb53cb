# Run after the floorplan, on the level's own block. SI stays open until scan_stitch.tcl wires the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]

# SCAN ENABLE
# At the top the scan flops take the controller's registered scan enable, the same net that the partitions'
# scan_en pins take, and the controller's own registers stay plain because they keep counting in shift.
if {$level eq "adm_top"} {
  set unscanned {u_tcc.*}
  set scan_enable [[[$block findInst u_pipe0] findITerm scan_en] getNet]
} else {
  set unscanned {}
  set scan_enable [[$block findBTerm scan_en] getNet]
}
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no scan enable net in $level"
}

# SWAP
# The scan twin has more pins than the plain flop, so each flop is rebuilt under its own name and joined to
# the same nets. Every twin keeps the size, threshold and placement group of the flop.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr plain
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no scan twin for $master_name ($name)"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set region_group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$region_group ne "NULL"} {
    $region_group addInst $scan
  }
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  incr swapped
}

# Any other register here would leave a hole in the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master_name]} {
    set name [$inst getName]
    set allowed 0
    foreach pattern $unscanned {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      error "scan_swap.tcl: register $name ($master_name) has no scan twin"
    }
  }
}

# Supplies of the new cells are joined by the power grid step that follows.
puts "scan_swap: $level, $swapped flops swapped for scan flops, $plain left plain"
