# ============================================================================
# route_touched.tcl : detailed route of the nets that an ECO touched
# ============================================================================

# The caller has destroyed the wires of every net whose pins changed or
# moved and ended the incremental global route. Only those nets are routed,
# with the wires of each other net that has a shape on M1 or M2 over a
# placed ECO cell destroyed as well: on the routed top (run 27) a route that
# kept every other wire left 2,117 spacing violations on M1 and M2 through
# two iterations of 30 minutes, where new cells sat under wires that the
# router kept.
#
# Every other net is held: its wire is detached from it, its shapes are
# copied to special wires of the net, which the router takes as fixed, and
# after the route the special wires go and the wire is attached again, as it
# was, without its route guides. A router that read the kept wires as its own (run 34 and run 36 on
# the B0 lane) printed "Error2: bp.y() >= ep.y()" on their zero-length
# segments, counted 1,331,920 violations in its first iteration, and
# stopped on "checkConnectivity break, net rst_core_n".
#
# Held so on the B0 lane's edits (run 36, 6 threads), 2,366 nets routed
# from 3,714 violations after the first iteration to 1 after the seventh and
# stayed there to the sixteenth, in 26 minutes with pin access; the router
# then crashed while writing its access points back (SIGSEGV in
# dbITerm::setAccessPoint, from io::Writer::updateDbAccessPoints). The
# access points that A0's route stored in the database are therefore
# destroyed ahead of the route: so, in a scratch session on the same
# edits, six iterations ended at 1 violation in 37.7 minutes (4 threads)
# and the router wrote its database back (run 36). With -no_pin_access
# after pin_access on the unheld database it read 525,997 violations
# again and was stopped.
#
# Where the router stops on DRT-1231 (a pin without access point), that
# pin's net is released (a held net loses its wire) and the route runs
# again, up to eco_route_rounds times. The whole-block route of A0's routed
# ECO stage stays in flow/common/eco_route.tcl.

if {![info exists eco_route_rounds]} {
  set eco_route_rounds 4
}
# The router cannot move a held wire, so a violation against one stays:
# on the B0 lane's edits it read 14 violations after its third iteration
# and 8 still in its 43rd (run 36). A round ends after this many
# iterations, and each held net that its report names is then released and
# routed in the next round.
if {![info exists eco_route_iterations]} {
  set eco_route_iterations 16
}
# Held nets this close to a violation between routed nets are released
if {![info exists eco_route_release_um]} {
  set eco_route_release_um 1.5
}
# A round that releases nets ends its session: the nets named in its
# report, held or routed, lose their wires (with guides from them), every
# held net gets its wire back, and the database is written as
# 6_1_round.odb with the next round's number in reports/STAGE.route_next.
# The next session (B0_CONTINUE) routes those nets with all others held.
# A second round in the session of the first stopped in its first iteration
# on DRT-0053 (updateGCWorker cannot find frNet in DRWorker, run 38c).
if {![info exists eco_route_split]} {
  set eco_route_split 1
}

# Nets that the router's report names, from its srcs lines ("net:NAME" or
# a bare name; a pin's net for "iterm:INST/PIN")
proc eco_route_report_nets {drc_file} {
  set block [ord::get_db_block]
  set names {}
  if {![file exists $drc_file]} {
    return $names
  }
  set file [open $drc_file]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^iterm:(.*)/([^/]+)$} $source -> inst_name term]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL" && [[$inst findITerm $term] getNet] ne "NULL"} {
          lappend names [[[$inst findITerm $term] getNet] getName]
        }
      } elseif {[regexp {^(?:net:)?([^:]+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

# The router's violation boxes, in dbu, from its bbox lines
proc eco_route_violation_boxes {drc_file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  if {![file exists $drc_file]} {
    return $boxes
  }
  set file [open $drc_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
  close $file
  return $boxes
}

# Held nets with a shape within margin (dbu) of any of the boxes
proc eco_held_nets_near {held boxes margin} {
  set near {}
  if {![llength $boxes]} {
    return $near
  }
  set wide [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }]
  dict for {name item} $held {
    set hit 0
    foreach swire [[lindex $item 0] getSWires] {
      foreach sbox [$swire getWires] {
        set x0 [$sbox xMin]; set y0 [$sbox yMin]; set x1 [$sbox xMax]; set y1 [$sbox yMax]
        foreach box $wide {
          lassign $box a0 b0 a1 b1
          if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      lappend near $name
    }
  }
  return $near
}

proc eco_route_count_violations {drc_file} {
  set violations 0
  if {[file exists $drc_file]} {
    set file [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  return $violations
}

# Nets with a wire shape on the given layers over any of the given
# instances' outlines, widened by margin (dbu). The instances are bucketed
# on a grid so that each wire shape is tested against its neighbours only.
proc eco_nets_over_cells {inst_names layers margin} {
  set block [ord::get_db_block]
  set bucket [expr {10 * [$block getDbUnitsPerMicron]}]
  set boxes [dict create]
  foreach name $inst_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO route: no instance $name"
    }
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set i [expr {[lindex $rect 0] / $bucket}]} {$i <= [lindex $rect 2] / $bucket} {incr i} {
      for {set j [expr {[lindex $rect 1] / $bucket}]} {$j <= [lindex $rect 3] / $bucket} {incr j} {
        dict lappend boxes "$i,$j" $rect
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set itr  [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set ps   [odb::dbWirePathShape]
    $itr begin [$net getWire]
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {[$itr getNextShape $ps]} {
        set layer [odb::dbWirePathShape_layer_get $ps]
        if {$layer eq "NULL" || [$layer getName] ni $layers} {
          continue
        }
        set shape [odb::dbWirePathShape_shape_get $ps]
        set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
        for {set i [expr {$x0 / $bucket}]} {!$hit && $i <= $x1 / $bucket} {incr i} {
          for {set j [expr {$y0 / $bucket}]} {!$hit && $j <= $y1 / $bucket} {incr j} {
            if {![dict exists $boxes "$i,$j"]} {
              continue
            }
            foreach rect [dict get $boxes "$i,$j"] {
              lassign $rect a0 b0 a1 b1
              if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Nets of the clock trees: from each clock port through buffers, inverters
# and clock gates
proc eco_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [regexp {^clk} [$bterm getName]]} {
      if {[$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $seen]
}

# The tree is frozen in B0, so its wires must stay as routed. Placement
# blockages over the tree nets' M1 and M2 shapes, widened sideways by
# margin (dbu), keep the legalizer from putting a new or resized cell under
# them: in run 37b the route of the nets over ECO cells routed 73 clock wire
# shapes again, and the lane's GDS broke corner spacing beside them.
proc eco_tree_blockages {margin} {
  set block [ord::get_db_block]
  set blockages {}
  foreach net [eco_tree_nets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set itr  [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set ps   [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $ps]} {
        set layer [odb::dbWirePathShape_layer_get $ps]
        if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} {
          continue
        }
        set shape [odb::dbWirePathShape_shape_get $ps]
        lappend blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] [$shape yMin] \
                             [expr {[$shape xMax] + $margin}] [$shape yMax]]
      }
    }
  }
  puts "ECO: [llength $blockages] placement blockages over the clock tree's M1 and M2 wires"
  return $blockages
}

proc eco_drop_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# $stage names the DRC report; $cells are the ECO's placed cells (added,
# resized or moved).
# Holds a routed net: its wire is detached and its shapes become special
# wires of the net. Returns the detached wire.
proc eco_hold_net {net} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr  [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set ps   [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $ps]} {
      set shape [odb::dbWirePathShape_shape_get $ps]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $ps]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } elseif {[$shape xMin] < [$shape xMax] && [$shape yMin] < [$shape yMax]} {
        odb::dbSBox_create $swire [odb::dbWirePathShape_layer_get $ps] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  # The router reads a special net's guides as unconnected (DRT-0218).
  $net clearGuides
  $net setSpecial
  return $wire
}

# Route guides for a net from its own wire, one gcell-aligned box for each
# segment and two for each via, so that the net can be routed again in its
# old corridor once the wire is destroyed. A held net had its guides cleared
# (eco_hold_net); released and destroyed without them, the router left it
# unrouted (run 36: u_background/_00370_ open in the B0 lane).
proc eco_guides_from_wire {net} {
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set x_origin [lindex $xs 0]
  set y_origin [lindex $ys 0]
  set boxes [dict create]
  set itr  [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set ps   [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $ps]} {
      set shape [odb::dbWirePathShape_shape_get $ps]
      set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
      set gx0 [expr {$x_origin + (($x0 - $x_origin) / $step_x) * $step_x}]
      set gy0 [expr {$y_origin + (($y0 - $y_origin) / $step_y) * $step_y}]
      set gx1 [expr {$x_origin + (($x1 - $x_origin + $step_x - 1) / $step_x) * $step_x}]
      set gy1 [expr {$y_origin + (($y1 - $y_origin + $step_y - 1) / $step_y) * $step_y}]
      if {$gx1 == $gx0} { incr gx1 $step_x }
      if {$gy1 == $gy0} { incr gy1 $step_y }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [$via getBottomLayer]
        set top    [$via getTopLayer]
        dict set boxes [list [$bottom getName] $gx0 $gy0 $gx1 $gy1] [list $bottom $top]
        dict set boxes [list [$top getName] $gx0 $gy0 $gx1 $gy1] [list $top $bottom]
      } else {
        set layer [odb::dbWirePathShape_layer_get $ps]
        set key [list [$layer getName] $gx0 $gy0 $gx1 $gy1]
        if {![dict exists $boxes $key]} {
          dict set boxes $key [list $layer $layer]
        }
      }
    }
  }
  dict for {key layers} $boxes {
    lassign $key name gx0 gy0 gx1 gy1
    odb::dbGuide_create $net [lindex $layers 0] [lindex $layers 1] [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
  }
  return [dict size $boxes]
}

# A held net given back to the router: its wire back, guides from that
# wire, then the wire destroyed
proc eco_reroute_held_net {net wire} {
  eco_release_net $net $wire
  eco_guides_from_wire $net
  odb::dbWire_destroy [$net getWire]
}

# Gives a held net its wire back
proc eco_release_net {net wire} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# $first_round, $rerouted_before and $minutes_before carry a route on from
# the session that wrote 6_1_round.odb; there the nets over ECO cells have
# been routed already.
proc route_eco_touched {stage cells {first_round 1} {rerouted_before 0} {minutes_before 0}} {
  set block [ord::get_db_block]
  set drc_file $::build_dir/reports/$stage.drc
  set next_file $::build_dir/reports/$stage.route_next
  file delete -force $drc_file $next_file
  set started [expr {[clock seconds] - round($minutes_before * 60)}]

  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  # Tree nets keep their wires and are held like every other net
  set tree [dict create]
  foreach net [eco_tree_nets] {
    dict set tree [$net getName] 1
  }
  set over {}
  set tree_over 0
  set over_cells [expr {$first_round == 1 ? [eco_nets_over_cells $cells {M1 M2} 0] : {}}]
  foreach net $over_cells {
    if {[dict exists $tree [$net getName]]} {
      incr tree_over
    } else {
      lappend over $net
    }
  }
  puts "ECO: $tree_over clock tree nets over ECO cells keep their wires"
  foreach net $over {
    if {[$net getWire] ne "NULL"} {
      if {![llength [$net getGuides]]} {
        eco_guides_from_wire $net
      }
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "ECO: %d touched nets without wires, %d more nets over %d ECO cells lose theirs" \
          $unrouted [llength $over] [llength $cells]]
  set rerouted [expr {$first_round == 1 ? $unrouted + [llength $over] : $rerouted_before}]

  set access_points 0
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
    incr access_points
  }
  puts "ECO: $access_points stored access points destroyed"

  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set held [$net getName] [list $net [eco_hold_net $net]]
  }
  puts [format "ECO: %d nets held with their wires" [dict size $held]]

  for {set round $first_round} {$round <= $::eco_route_rounds} {incr round} {
    if {![catch {detailed_route -output_drc $drc_file -droute_end_iter $::eco_route_iterations -verbose 1} message]} {
      set violations [eco_route_count_violations $drc_file]
      set released 0
      if {$violations > 0 && $round < $::eco_route_rounds} {
        set names [eco_route_report_nets $drc_file]
        set named 0
        foreach name $names {
          if {[dict exists $held $name]} {
            incr named
          }
        }
        # A violation between routed nets alone can be boxed in by held
        # wires round it (run 36: one M3 short of two touched nets left
        # after a second round): the held nets near it are released too.
        if {$named == 0} {
          set names [eco_held_nets_near $held [eco_route_violation_boxes $drc_file] \
                       [expr {round($::eco_route_release_um * [$block getDbUnitsPerMicron])}]]
          puts "ECO: round $round left $violations violations between routed nets; [llength $names] held nets within $::eco_route_release_um um of them"
        }
        foreach name $names {
          if {[dict exists $held $name]} {
            eco_reroute_held_net {*}[dict get $held $name]
            dict unset held $name
            incr released
            incr rerouted
          }
        }
      }
      if {$released > 0} {
        puts "ECO: round $round left $violations violations; $released held nets named in them are routed again"
        if {!$::eco_route_split} {
          continue
        }
        # The routed nets that the report names are routed again too
        set routed_again 0
        foreach name [eco_route_report_nets $drc_file] {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![dict exists $held $name] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            eco_guides_from_wire $net
            odb::dbWire_destroy [$net getWire]
            incr routed_again
          }
        }
        dict for {name item} $held {
          eco_release_net {*}$item
        }
        write_db $::build_dir/6_1_round.odb
        set minutes [expr {([clock seconds] - $started) / 60.0}]
        set file [open $next_file w]
        puts $file [list [expr {$round + 1}] $rerouted $minutes]
        close $file
        puts [format "ECO: round %d ends its session; %d routed nets named in its report lose their wires too; round %d routes them in a session of its own" \
                $round $routed_again [expr {$round + 1}]]
        return [list next $violations $minutes]
      }
      dict for {name item} $held {
        eco_release_net {*}$item
      }
      # A signal net left without a wire is an open: it counts as a violation
      set unrouted 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [$net getITermCount] + [$net getBTermCount] > 1} {
          puts "ECO: [$net getName] is left without a wire"
          incr unrouted
        }
      }
      incr violations $unrouted
      set minutes [expr {([clock seconds] - $started) / 60.0}]
      puts [format "ECO: detailed route of %d nets in %d rounds, %.1f min, %d violations" \
              $rerouted $round $minutes $violations]
      return [list touched $violations $minutes]
    }
    if {![regexp {DRT-1231\].*Pin (\S+) does not have access point} $message -> pin_name]} {
      error "ECO route: detailed route stopped: $message"
    }
    # The pin's instance and terminal, with the escapes the router prints
    set pin_name [string map {\\ ""} $pin_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO route: DRT-1231 on $pin_name, whose instance is not found"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $held [$net getName]]} {
      error "ECO route: DRT-1231 on $pin_name, whose net has no held wires to take up"
    }
    puts "ECO: round $round stopped on DRT-1231 at $pin_name; its net [$net getName] is routed again"
    eco_reroute_held_net {*}[dict get $held [$net getName]]
    dict unset held [$net getName]
    incr rerouted
  }
  dict for {name item} $held {
    eco_release_net {*}$item
  }
  error "ECO route: stopped on DRT-1231 in the last of $::eco_route_rounds rounds"
}
