# ============================================================================
# place.tcl : top global placement, scan chains and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/reports.tcl

set step $::env(PLACE_STEP)

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc data_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return NULL
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return NULL
}

# The unit, of those given, that holds an instance
proc unit_of {inst paths} {
  foreach path $paths {
    if {[string first "$path/" [$inst getName]] == 0} {
      return $path
    }
  }
  return ""
}

# Combinational fan-in of some cells inside one unit, and the registers
# where it starts. Clock and scan pins are not followed.
proc unit_fan_in {insts scope} {
  set cone   [dict create]
  set starts [dict create]
  set work   $insts
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set driver [data_driver $iterm]
      if {$driver eq "NULL" || [string first "$scope/" [$driver getName]] != 0} {
        continue
      }
      set name [$driver getName]
      if {[dict exists $cone $name] || [dict exists $starts $name]} {
        continue
      }
      if {[is_register $driver]} {
        dict set starts $name $driver
      } else {
        dict set cone $name $driver
        lappend work $driver
      }
    }
  }
  return [list [dict values $cone] [dict values $starts]]
}

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  load_stage 2_floorplan
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Merge region members
  # Left free, the merge and the eight east buffers sink to the middle of the
  # die, the centre of their loads, about 380 um from the candidate pins. The
  # region holds the merge's own cells, the link cells that feed its registers
  # with the registers that start them (entries, read index, count), their
  # next-state logic and the entries' clock gates. The credit counters stay
  # free beside their lane.
  set merge  [lindex [unit_paths rdc_merge] 0]
  set links  [unit_paths rdc_merge_link]
  set stages [unit_paths rdc_merge_stage]

  set merge_cells {}
  set entry_gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$merge/" $name] != 0} {
      continue
    }
    if {[unit_of $inst $links] eq ""} {
      lappend merge_cells $inst
    } elseif {[string match */g_entry*u_entry_gate/* $name]} {
      lappend entry_gates $inst
    }
  }

  set merge_registers [lmap inst $merge_cells {expr {[is_register $inst] ? $inst : [continue]}}]
  lassign [unit_fan_in $merge_registers $merge] read_logic buffer_registers
  set buffer_registers [lmap inst $buffer_registers {
    expr {$inst in $merge_cells || [unit_of $inst $stages] ne "" ? [continue] : $inst}
  }]
  lassign [unit_fan_in $buffer_registers $merge] next_state
  set members [lsort -unique [concat $merge_cells $read_logic $buffer_registers $next_state $entry_gates]]

  # Merge region
  # One rectangle at the east end of the south strip, below the lane halo,
  # sized for the members at half density. The placer spreads a region over
  # its bounding box, so a second box would let members land on lane 7,
  # where legal placement cannot reach the region again.
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend lanes [list $inst [[$inst getBBox] xMin]]
    }
  }
  set lanes    [lmap entry [lsort -integer -index 1 $lanes] {lindex $entry 0}]
  set lane_box [[lindex $lanes end] getBBox]
  set core     [$block getCoreArea]

  set member_area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * double([$master getHeight])}]
  }
  set region_util 0.5
  set region_y1   [expr {[$lane_box yMin] - round($macro_halo * $dbu)}]
  set region_x0   [expr {[$core xMax] - round($member_area / $region_util / ($region_y1 - [$core yMin]))}]

  set region [odb::dbRegion_create $block merge_east]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $region_x0 [$core yMin] [$core xMax] $region_y1
  set group [odb::dbGroup_create $region merge_east]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Merge region: %d cells of %.1f um2, x %.1f to %.1f, y %.1f to %.1f" \
    [llength $members] [expr {$member_area / $dbu / $dbu}] [expr {$region_x0 / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {$region_y1 / double($dbu)}]]

  # Transport stage regions
  # A register between two fixed ends costs the same wire anywhere on the
  # line between them, so the placer leaves the stages of a link next to
  # their lane and the last hop spans the die. Each stage gets a box in the
  # south strip instead, spaced evenly from the lane's candidate pins to the
  # merge region, and each link its own band of rows from the south edge up.
  set site_rows  8
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band       [expr {$site_rows * $row_height}]
  set stage_util 0.5

  for {set index 0} {$index < [llength $links]} {incr index} {
    set link [lindex $links $index]
    set lane [lindex $lanes $index]
    set pins {}
    foreach iterm [$lane getITerms] {
      if {[string match cand_* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set lane_x [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set y0 [expr {[$core yMin] + $index * $band}]

    set link_stages [lmap path $stages {expr {[string first "$link/" $path] == 0 ? $path : [continue]}}]
    set count [llength $link_stages]
    foreach path $link_stages {
      regexp {g_stage\\\[([0-9]+)\\\]} $path -> stage
      set cells {}
      set area 0.0
      foreach inst [$block getInsts] {
        if {[string first "$path/" [$inst getName]] == 0} {
          lappend cells $inst
          set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
        }
      }
      set width [expr {round($area / $stage_util / $band)}]
      set x  [expr {round($lane_x + ($stage + 1) * ($region_x0 - $lane_x) / ($count + 1.0))}]
      set x0 [expr {min($region_x0 - $width, max([$core xMin], $x - $width / 2))}]

      set name "stage_${index}_$stage"
      set stage_region [odb::dbRegion_create $block $name]
      $stage_region setRegionType INCLUSIVE
      odb::dbBox_create $stage_region $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $band}]
      set stage_group [odb::dbGroup_create $stage_region $name]
      foreach inst $cells {
        $stage_group addInst $inst
      }
      puts [format "Stage region %s: %d cells at x %.1f to %.1f, y %.1f" $name [llength $cells] \
        [expr {$x0 / double($dbu)}] [expr {($x0 + $width) / double($dbu)}] [expr {$y0 / double($dbu)}]]
    }
  }

  # Port registers
  # A register between a fixed pin and loads spread over the die costs the
  # same wire anywhere between them, so the placer left lane 0's reset
  # register and the ref_ready register up to 800 um from their pins (-100
  # and -55 ps). Each register that drives one of these pins, with the
  # inverters and buffers between, is held in a small box at the pin. The
  # img_ready register stays free, since its own fan-in lies far from its pin
  # (-162 ps when held there).
  set pin_terms {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] eq "rdc_lane"} {
      lappend pin_terms [$lane findITerm rst_core_n]
    }
  }
  lappend pin_terms [$block findBTerm ref_ready]
  set index 0
  foreach term $pin_terms {
    set members {}
    set net [$term getNet]
    while {1} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      lappend members $driver
      if {[is_register $driver] || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    if {[llength $members] == 0 || ![is_register [lindex $members end]]} {
      puts "No register drives [$term getName] directly, left free"
      continue
    }
    set box [$term getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set half_width  [expr {round(4 * $dbu)}]
    set half_height [expr {round(2 * $dbu)}]
    set x0 [expr {max([$core xMin], min([$core xMax] - 2 * $half_width, $x - $half_width))}]
    set y0 [expr {max([$core yMin], min([$core yMax] - 2 * $half_height, $y - $half_height))}]
    if {[string match *dbITerm* $term]} {
      set y0 [expr {[[[$term getInst] getBBox] yMax] + round($macro_halo * $dbu)}]
    }
    set name port_register_[incr index]
    set pin_region [odb::dbRegion_create $block $name]
    $pin_region setRegionType INCLUSIVE
    odb::dbBox_create $pin_region $x0 $y0 [expr {$x0 + 2 * $half_width}] [expr {$y0 + 2 * $half_height}]
    set pin_group [odb::dbGroup_create $pin_region $name]
    foreach member $members {
      $pin_group addInst $member
    }
    puts [format "Port register %s: %d cells at x %.1f, y %.1f" [[lindex $members end] getName] \
      [llength $members] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
  }

  set uniform [gpl::get_global_placement_uniform_density]
  set density [expr {$uniform + $density_addon * (1.0 - $uniform)}]
  puts [format "Placement density %.3f over a uniform %.3f" $density $uniform]
  global_placement -density $density -timing_driven -routability_driven

  # Chains 0 to 5 are clk_core and 6 and 7 clk_axi. The lanes keep their own
  # chains, wired straight to the top ports in the RTL.
  set scan_domains {clk_core 6 0 clk_axi 2 6}
  source [file dirname [info script]]/../scan_stitch.tcl

  estimate_parasitics -placement
  stage_figures 3_1_global_place
  save_stage 3_1_global_place
  exit
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

load_stage 3_1_global_place
estimate_parasitics -placement

# The regions have placed their members, and are removed before repair.
# Repair buffers join no group, and legal placement would push those that
# land inside a region out of it, up to the edge of the region.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file dirname [info script]]/../common/fanout_tree.tcl
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -skip_last_gasp -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

stage_figures 3_place
stage_paths 3_place
report_design_area
save_stage 3_place
write_verilog $build_dir/3_place.v

stage_congestion 3_place
