# ============================================================================
# gates.tcl : clock gates clocked later where their enable is late
# ============================================================================

# A clock gate stands above its registers in the tree, so it is clocked
# ahead of them, and an enable that crosses the die reaches it late: at the
# top, the image skid's entry gates of slice 0 missed setup by 92 ps on the
# global route (runs/run15), their enables coming 480 um from the image
# port. Where the registers below such a gate launch paths with slack to
# spare, the gate's clock is delayed by buffers ahead of its clock pin,
# which moves its registers' clock by as much: by the enable's miss plus a
# margin, at most the registers' own launch slack less that margin. The
# paths into those registers gain setup and lose hold, which the repair
# stage then mends. Returns the count of gates delayed.
proc gate_launch_slack {gate} {
  set worst inf
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return $worst
  }
  foreach leaf [tree_leaves $net] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# The bulk of a gate's delay is made of delay cells, which cost less area
# a picosecond than BUFx2, and the rest of BUFx2 steps. The step is the
# delay cell's at SS ahead of a gate's clock pin.
set gate_delay_cell HB4xp67_ASAP7_75t_L
set gate_delay_step 75.0

proc delay_late_gates {margin} {
  estimate_parasitics -placement
  set plans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [get_property [sta::find_pin "[$inst getName]/ENA"] slack_max]
    if {![string is double -strict $enable] || $enable >= 0} {
      continue
    }
    set launch [gate_launch_slack $inst]
    set wanted [expr {-$enable + $margin}]
    set room   [expr {$launch - $margin}]
    set delay  [expr {min($wanted, $room)}]
    set count  [expr {int(floor($delay / $::skew_step))}]
    if {$count > 0} {
      lappend plans [list [$inst getName] $count $enable $launch]
    }
  }
  # Every decision is taken before any edit, as in the clock slew repair.
  set buffer $::skew_buffer
  foreach plan $plans {
    lassign $plan name count enable launch
    set cells [expr {int($count * $::skew_step / $::gate_delay_step)}]
    set steps [expr {$count - int(ceil($cells * $::gate_delay_step / $::skew_step))}]
    set ::skew_buffer $::gate_delay_cell
    delay_pin $name CLK $cells
    set ::skew_buffer $buffer
    delay_pin $name CLK [expr {max($steps, 0)}]
    puts [format "Late gate %s: enable %.1f ps, launch %.1f ps, %d delay cells and %d delay buffers" \
      $name $enable $launch $cells [expr {max($steps, 0)}]]
  }
  return [llength $plans]
}
