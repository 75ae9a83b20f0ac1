# ============================================================================
# floorplan.tcl : top outline, lane row, strips, taps, grid and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_physical_views
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc $flow_sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set site       [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

set lane_master [$db findMaster rdc_lane]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_lane" && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != $lane_count} {
  error "expected $lane_count lanes, found [llength $lanes]"
}

# ----------------------------------------------------------------------------
# Strip and east region sizes
# ----------------------------------------------------------------------------

# The reference slices go to the north strip, the image slices and the
# candidate transport to the south strip, the halo channel registers between
# the lanes, and the rest to the east region. A scan flop is counted at its
# final size.
set units(north) {}
set units(south) {}
set units(channel) {}
foreach module {rdc_ingress_port rdc_skid} {
  foreach path [unit_paths $module] {
    if {[string match *ref* [lindex [split $path /] end]]} {
      lappend units(north) $path
    } elseif {[string match *img* [lindex [split $path /] end]]} {
      lappend units(south) $path
    }
  }
}
lappend units(south) {*}[unit_paths rdc_merge_link]
lappend units(channel) {*}[unit_paths rdc_halo]

set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
foreach region {north south channel east} {
  set area($region) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match DFFHQN* [$master getName]]} {
    set master $scan_master
  }
  set region east
  foreach candidate {north south channel} {
    foreach path $units($candidate) {
      if {[string first "$path/" [$inst getName]] == 0} {
        set region $candidate
      }
    }
  }
  set area($region) [expr {$area($region) + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# East-west tracks of each strip: every top net on a lane pin of that edge,
# except the slice nets that run straight up or down to their own lane. A
# top register, or an inverter, that feeds one lane only is placed by that
# lane, so the net into it is the one that runs east to west.
proc pin_edge {mterm} {
  set box    [[lindex [$mterm getMPins] 0] getBBox]
  set width  [$::lane_master getWidth]
  set height [$::lane_master getHeight]
  if {[$box yMax] >= $height} { return north }
  if {[$box yMin] <= 0}       { return south }
  if {[$box xMin] <= 0}       { return west }
  if {[$box xMax] >= $width}  { return east }
  return inside
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getId]
    }
  }
  return [lsort -unique $loads]
}

proc far_net {net lane} {
  if {[loads_of $net] ne [list [$lane getId]]} {
    return $net
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ($depth > 0 && [llength [loads_of $net]] != 1)} {
      return $net
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match DFFHQN* $cell]} {
      return [[$inst findITerm D] getNet]
    } else {
      return $net
    }
    if {$net eq "NULL"} {
      return "NULL"
    }
  }
  return $net
}

set tracks(north) {}
set tracks(south) {}
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net  [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    set edge [pin_edge [$iterm getMTerm]]
    if {$net eq "NULL" || $edge ni {north south} || [regexp {^beat_(ref|clear|class|img)} $name]} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set far [far_net $net $lane]
    if {$far ne "NULL"} {
      lappend tracks($edge) [$far getName]
    }
  }
}

set lane_span [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel}]
foreach strip {north south} {
  set nets [llength [lsort -unique $tracks($strip)]]
  set by_area   [expr {$area($strip) / $strip_util / $lane_span}]
  set by_tracks [expr {$nets / $track_density}]
  set height($strip) [snap [expr {max($strip_minimum, $by_area, $by_tracks)}] $row_height]
  puts [format "Strip %-5s %6.1f um2 of cells, %4d east-west nets: %.2f um high" \
    $strip $area($strip) $nets $height($strip)]
}

set core_height [expr {$height(south) + $lane_height + $height(north)}]
set east_width  [snap [expr {max($east_minimum, $area(east) / $east_util / $core_height)}] $site_width]
# A channel west of lane 0 as between lanes: lane 0's west halo registers
# stand there. Without it their nets ran up the 1.08 um core margin, and on
# the global route of run 13g the router took them round through the north
# strip and the next channel, 476 um for an 82 um net.
set core_width  [snap [expr {$channel + $lane_span + $channel + $east_width}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "East region %.1f um2 of cells: %.2f um wide; channels hold %.1f um2" \
  $area(east) $east_width $area(channel)]
puts [format "Die %.3f x %.3f um (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]

# ----------------------------------------------------------------------------
# Lane row
# ----------------------------------------------------------------------------

# All lanes are R0, lane 0 at the west end, so that each halo output faces
# its west neighbour's inputs across one channel. place_macro puts the lane
# pins on tracks, which can shift a lane by part of a pitch.
set lane_y [expr {$core_y0 + $height(south)}]
for {set index 0} {$index < $lane_count} {incr index} {
  set lane [lindex $lanes $index]
  set x    [expr {$core_x0 + $channel + $index * ($lane_width + $channel)}]
  place_macro -macro_name [$lane getName] -orientation R0 -location [list $x $lane_y]
  set box [$lane getBBox]
  puts [format "Lane %d %-20s at %9.3f %8.3f" $index [$lane getName] [um [$box xMin]] [um [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

source [file dirname [info script]]/../common/short_rows.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file dirname [info script]]/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc pin_region {edge from to names} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names
}

proc bits {bus from count} {
  set names {}
  for {set bit $from} {$bit < $from + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Each lane's reference and image fields sit over and under that lane, so
# the pin registers and skid buffers of a slice stay above or below it.
for {set index 0} {$index < $lane_count} {incr index} {
  set box [[lindex $lanes $index] getBBox]
  set x0  [expr {[um [$box xMin]] + $macro_halo}]
  set x1  [expr {[um [$box xMax]] - $macro_halo}]
  pin_region top $x0 $x1 [concat [bits ref_data [expr {40 * $index}] 40] \
    [bits ref_clear [expr {4 * $index}] 4] [bits ref_class [expr {2 * $index}] 2]]
  # A lane's own scan chains run straight to its pins, so they stand under
  # that lane. From the east edge the far lanes' chains missed the 40% port
  # budget of the func period by up to 309 ps.
  set chains [expr {8 + 6 * $index}]
  pin_region bottom $x0 $x1 [concat [bits img_data [expr {48 * $index}] 48] \
    [bits scan_in $chains 6] [bits scan_out $chains 6]]
}

# The handshakes and line markers stand at the middle of their edges, and
# both clocks enter side by side in the channel between lanes 3 and 4.
set middle [expr {([um [[[lindex $lanes 3] getBBox] xMax]] + [um [[[lindex $lanes 4] getBBox] xMin]]) / 2}]
pin_region top    [expr {$middle - 3}] [expr {$middle + 3}] [concat [ports ref_valid] [ports ref_ready] [ports ref_sol] [ports ref_sos]]
pin_region bottom [expr {$middle - 1}] [expr {$middle + 1}] [concat [ports clk_core] [ports clk_axi]]
pin_region bottom [expr {$middle + 2}] [expr {$middle + 6}] [concat [ports img_valid] [ports img_ready]]

# Candidates, AXI, resets, scan controls and the top's chains on the east edge
set east_y0 [expr {$core_y0 + 1}]
set east_y1 [expr {$die_height - $core_margin - 1}]
set east_split [expr {($east_y0 + $east_y1) / 2}]
pin_region right $east_split $east_y1 [concat [ports cand_*] [ports axi_*]]
pin_region right $east_y0 $east_split [concat [ports rst_*] [ports scan_en] [ports scan_mode] \
  [bits scan_in 0 8] [bits scan_out 0 8]]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops and ties
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../scan_swap.tcl

set tie_lib [get_name [get_property [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout -separation 0 $tie_lib/TIELOx1_ASAP7_75t_L/L
set tie_lib [get_name [get_property [lindex [get_lib_cells TIEHIx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout -separation 0 $tie_lib/TIEHIx1_ASAP7_75t_L/H

report_design_area
save_stage 2_floorplan
