# ============================================================================
# scan_swap.tcl : replace every DFFHQN with an SDFH scan flop
# ============================================================================

# OpenROAD's scan_replace fails on this kit, and swapMaster needs identical
# pins, so each flop is rebuilt in place: same name, same Vt, CLK, D and QN
# kept, SE on scan_en and SI left open until the chains are stitched.

set block         [ord::get_db_block]
set db            [ord::get_db]
set scan_enable   [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(.+)$} [$old_master getName] -> flavour]} {
    continue
  }
  set new_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  set name       [$inst getName]
  set nets       {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setOrigin {*}$origin
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

global_connect
puts "Scan swap: $swapped flops are SDFHx1"
