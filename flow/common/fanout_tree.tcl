# ============================================================================
# fanout_tree.tcl : buffer trees by location for scan enable nets
# ============================================================================

# The resizer's slew repair strings a net with ten thousand loads into a
# chain of a hundred buffers, 6 ns long across the top. Each net in
# tree_nets is rebuilt instead as a tree: its loads are split in halves by
# location until each group holds at most tree_leaf loads, and each group
# gets a buffer at its centre. Later repair sizes the buffers and repeats
# the long wires between levels.

set tree_leaf   16
set tree_buffer BUFx4_ASAP7_75t_L

proc tree_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc tree_groups {iterms} {
  if {[llength $iterms] <= $::tree_leaf} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {concat [list $iterm] [tree_centre [list $iterm]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]]] [tree_groups [lrange $sorted $half end]]]
}

proc build_tree {net_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tree_buffer]
  set net    [$block findNet $net_name]

  # Buffers left on the net by earlier repair are taken out first.
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isFixed]} {
        lappend buffers [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
    set net [$block findNet $net_name]
  }

  set level {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend level $iterm
    }
  }
  set depth 0
  set count 0
  while {[llength $level] > $::tree_leaf} {
    incr depth
    set inputs {}
    foreach group [tree_groups $level] {
      incr count
      set buffer [odb::dbInst_create $block $master "${net_name}_tree_${depth}_$count"]
      set output [odb::dbNet_create $block "${net_name}_tree_${depth}_$count"]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $net
      lassign [tree_centre $group] x y
      $buffer setOrigin $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
    }
    set level $inputs
  }
  puts "Fanout tree: $net_name has $count buffers in $depth levels, [llength $buffers] old buffers removed"
}

foreach net_name $tree_nets {
  build_tree $net_name
}
global_connect
