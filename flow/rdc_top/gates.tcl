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
  foreach plan $plans {
    lassign $plan name count enable launch
    delay_pin $name CLK $count
    puts [format "Late gate %s: enable %.1f ps, launch %.1f ps, %d delay buffers" $name $enable $launch $count]
  }
  return [llength $plans]
}
