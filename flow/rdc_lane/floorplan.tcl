# ============================================================================
# floorplan.tcl : lane outline, SRAMs, taps, grid and pins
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

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Every DFFHQN becomes an SDFH at this stage, so the growth is counted before
# the core is sized.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_growth [expr {$flops * [um [$scan_master getWidth]] * [um [$scan_master getHeight]]
                       - $flops * [um [$flop_master getWidth]] * [um [$flop_master getHeight]]}]
set core_target [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

set site        [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height  [um [$site getHeight]]
set site_width  [um [$site getWidth]]
set core_height [expr {ceil(sqrt($core_target * $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_target / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Core sizing: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $scan_growth $flops $macro_area]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

proc macros_in {module master_name} {
  set found {}
  foreach path [unit_paths $module] {
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [string first "$path/" [$inst getName]] == 0} {
        lappend found $inst
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set reference_buffer   [macros_in lane_register fakeregfile_64x64]
set grid_sram          [macros_in lane_background fakeram_256x64]
set difference_buffers [macros_in lane_difference fakeregfile_64x64]
if {[llength $reference_buffer] != 1 || [llength $grid_sram] != 1 || [llength $difference_buffers] != 2} {
  error "expected one reference buffer, one grid SRAM and two difference buffers"
}

# The macros' pins all lie on their west edge. The reference line buffer is
# mirrored into the north-west corner so that its pins face east, into the
# registration logic. The difference buffers are stacked in the south-west
# corner, mirrored the same way, beside the filters and the packer. The grid
# SRAM stands on the east edge at mid-height with its pins facing west.
set regfile_master [$db findMaster fakeregfile_64x64]
set grid_master    [$db findMaster fakeram_256x64]
set regfile_width  [um [$regfile_master getWidth]]
set regfile_height [um [$regfile_master getHeight]]
set grid_width     [um [$grid_master getWidth]]
set grid_height    [um [$grid_master getHeight]]
set grid_y0        [expr {round(($core_y0 + $core_y1 - $grid_height) / 2 / $row_height) * $row_height}]

# place_macro puts the pins on M4 tracks, which can move a macro by part of
# a track pitch. A macro that would then overlap its neighbour or leave the
# core is stepped one pitch further in.
set track_pitch 0.048
proc place_sram {inst x y orient step} {
  for {set try 0} {$try < 4} {incr try} {
    set location [list $x [expr {$y + $try * $step}]]
    $inst setPlacementStatus NONE
    if {[catch {place_macro -macro_name [$inst getName] -orientation $orient -location $location}]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box yMin]] >= $::core_y0 && [um [$box yMax]] <= $::core_y1} {
      return
    }
  }
  error "[$inst getName] does not fit at $x $y"
}

place_sram [lindex $reference_buffer 0] $core_x0 [expr {$core_y1 - $regfile_height}] MY -$track_pitch
place_sram [lindex $difference_buffers 0] $core_x0 $core_y0 MY $track_pitch
place_sram [lindex $difference_buffers 1] $core_x0 \
  [um [[[lindex $difference_buffers 0] getBBox] yMax]] MY $track_pitch
place_sram [lindex $grid_sram 0] [expr {$core_x1 - $grid_width}] $grid_y0 R0 $track_pitch

foreach inst [concat $reference_buffer $grid_sram $difference_buffers] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-40s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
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

# Free rows in front of every SRAM pin edge are kept for the hold buffers that
# the macros' inputs need after the clock tree. The blockages are soft: global
# placement keeps logic out, while later legalization may use them.
set macro_pin_blockages {}
foreach inst [concat $reference_buffer $grid_sram $difference_buffers] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[um [$box xMax]] + $macro_halo}]
    set x1 [expr {$x0 + $hold_strip}]
  } else {
    set x1 [expr {[um [$box xMin]] - $macro_halo}]
    set x0 [expr {$x1 - $hold_strip}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [$box yMin] [expr {round($x1 * $dbu)}] [$box yMax]]
  $blockage setSoft
}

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

set reference_box  [[lindex $reference_buffer 0] getBBox]
set difference_box [[lindex $difference_buffers 1] getBBox]
set grid_box       [[lindex $grid_sram 0] getBBox]
set north_x0       [expr {[um [$reference_box xMax]] + $macro_halo}]
set south_x0       [expr {[um [$difference_box xMax]] + $macro_halo}]
set edge_x1        [expr {$die_width - $macro_halo}]
set west_y0        [expr {[um [$difference_box yMax]] + $macro_halo}]
set west_y1        [expr {[um [$reference_box yMin]] - $macro_halo}]
set east_low       [expr {[um [$grid_box yMin]] - $macro_halo}]
set east_high      [expr {[um [$grid_box yMax]] + $macro_halo}]
set north_split    [expr {$north_x0 + 0.45 * ($edge_x1 - $north_x0)}]
set south_mid      [expr {($south_x0 + $edge_x1) / 2}]

# Reference beat on the north edge, over the registration logic. The beat's
# valid and first flags go with it, because they start the registration's
# deepest input paths.
pin_region top $north_x0 $north_split [concat [ports beat_ref*] [ports beat_clear*] [ports beat_class*] \
  [ports beat_valid] [ports beat_first]]

# Flow control, reset and configuration on the north edge too. The top's
# north strip carries them east to the sequencer, because its south strip is
# full of candidate transport.
pin_region top $north_split $edge_x1 [concat \
  [ports advance] [ports hold] [ports busy] \
  [ports rst_core_n] [ports scan_en] [ports lane_index*] [ports cfg_*]]

# Each chain starts and ends over its own column of the lane, on the north
# edge, so that the stitched chain runs down and back up again. These pins
# are fixed first on M5 tracks, and the pin placer works around them.
set chain_pitch [expr {($edge_x1 - $north_x0) / $scan_chains}]
set track_x0    0.012
set track_step  0.048
# place_pin centres the pin on its location, so the pin stands half its
# depth below the edge to stay inside the die.
set pin_depth 0.084
set pin_y     [expr {$die_height - $pin_depth / 2}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {$north_x0 + ($chain + 0.5) * $chain_pitch}]
  set x [expr {$track_x0 + round(($centre - $track_x0) / $track_step) * $track_step}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_v -pin_size [list 0.024 $pin_depth] \
    -location [list [expr {$x - 2 * $track_step}] $pin_y]
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_v -pin_size [list 0.024 $pin_depth] \
    -location [list [expr {$x + 2 * $track_step}] $pin_y]
}

# Image beat on the south edge, under the difference unit; candidates leave
# on the south edge too, east of it, toward the top's transport.
pin_region bottom $south_x0 $south_mid [ports beat_img*]
pin_region bottom $south_mid $edge_x1 [ports cand_*]

# The clock enters at the middle of the south edge, where the top's tree
# runs along its south strip.
pin_region bottom [expr {$die_width / 2 - 1.0}] [expr {$die_width / 2 + 1.0}] [ports clk_core]

# Halo pins face the neighbour that each one talks to: the west neighbour
# takes the reference, difference and cell-0 gain and returns its cell-15
# gain; the east neighbour the other way round. West pins sit between the
# two SRAM stacks, east pins clear of the grid SRAM.
pin_region left $west_y0 $west_y1 [concat \
  [ports halo_ref_out*] [ports halo_diff_out*] [ports halo_gain_west_out*] [ports halo_gain_west_in*]]
pin_region right $east_high [expr {$die_height - $macro_halo}] [concat \
  [ports halo_ref_in*] [ports halo_gain_east_in*] [ports halo_gain_east_out*]]
pin_region right $macro_halo $east_low [ports halo_diff_in*]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops and ties
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../scan_swap.tcl

set tie_lib [get_name [get_property [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout -separation 0 $tie_lib/TIELOx1_ASAP7_75t_L/L
set tie_lib [get_name [get_property [lindex [get_lib_cells TIEHIx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout -separation 0 $tie_lib/TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
save_stage 2_floorplan
