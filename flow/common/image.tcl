# ============================================================================
# image.tcl : box list of a stage database for the layout picture
# ============================================================================

read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb

set block [ord::get_db_block]
set file  [open $::env(BUILD_DIR)/$::env(IMAGE_STAGE).boxes w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $file [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
  }
  puts $file [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $file [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file [box_line pin $box]
    }
  }
}
close $file
