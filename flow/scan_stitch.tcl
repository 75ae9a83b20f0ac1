# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

# Each entry of scan_domains gives a clock port, its chain count and the
# first scan port index of those chains. SDFH has only QN, so every chain
# inverts at each stage; the shift pattern accounts for that.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set max_chain  2000

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# The root is found through buffers, inverters and clock gates. There is no
# tree yet, so the walk is short.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domain_flops [clock_root [$inst findITerm CLK]] $inst
  }
}

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# A chain that ended on a synchronizer's first stage would give that stage a
# second load outside the synchronizer. The two stages are kept together as
# one unit, first stage then second, so the first one only ever feeds its own
# second stage.
proc feeds {flop target} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$inst getId] == [$target getId] && [[$load getMTerm] getName] eq "D"} {
      return 1
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$load isInputSignal]} {
      foreach next [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$next getInst] getId] == [$target getId] && [[$next getMTerm] getName] eq "D"} {
          return 1
        }
      }
    }
  }
  return 0
}

set second_stage {}
foreach path [unit_paths reset_sync] {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string first "$path/" [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 2} {
    error "reset synchronizer $path has [llength $stages] flops"
  }
  lassign $stages first second
  if {[feeds $second $first]} {
    lassign [list $second $first] first second
  }
  dict set second_stage $first $second
  puts "Scan: synchronizer $path keeps [$first getName] ahead of [$second getName]"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops of a domain are cut into twice as many stripes as chains, with
# equal counts, and walked along one stripe and back along the next. Each
# chain is two neighbouring stripes, so it starts and ends at the same end of
# its own stretch of the block: columns for scan pins on the north edge (the
# lane), rows for scan pins on the east edge (the top).
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_order {units chains} {
  if {$::scan_stripes eq "columns"} {
    lassign {0 1 -decreasing -increasing} across along first_way second_way
  } else {
    lassign {1 0 -decreasing -increasing} across along first_way second_way
  }
  set stripes [expr {2 * $chains}]
  set sorted  [lsort -integer -index 1 [lmap unit $units {
    list $unit [lindex [location [lindex $unit 0]] $across]
  }]]
  set count [llength $sorted]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set from [expr {$stripe * $count / $stripes}]
    set to   [expr {($stripe + 1) * $count / $stripes - 1}]
    set members [lmap entry [lrange $sorted $from $to] {
      set unit [lindex $entry 0]
      list $unit [lindex [location [lindex $unit 0]] $along]
    }]
    set direction [expr {$stripe % 2 == 0 ? $first_way : $second_way}]
    foreach entry [lsort -integer -index 1 $direction $members] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no scan port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set qn  [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

# A scan output tied low in the RTL is taken off its tie, and a tie cell left
# with no load is removed.
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old   [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

set chain_file [open $build_dir/scan_chains.txt w]
foreach {clock chains first_port} $scan_domains {
  if {![dict exists $domain_flops $clock]} {
    error "no scan flops on $clock"
  }
  set units {}
  foreach flop [dict get $domain_flops $clock] {
    if {[lsearch -exact [dict values $second_stage] $flop] >= 0} {
      continue
    }
    if {[dict exists $second_stage $flop]} {
      lappend units [list $flop [dict get $second_stage $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  set flops  [concat {*}[chain_order $units $chains]]
  set count  [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set from    [expr {$chain * $count / $chains}]
    set to      [expr {($chain + 1) * $count / $chains - 1}]
    # A synchronizer pair is never split over two chains.
    while {$to + 1 < $count && [lsearch -exact [dict values $second_stage] [lindex $flops [expr {$to + 1}]]] >= 0} {
      incr to
    }
    if {$chain > 0} {
      set from [expr {$previous_to + 1}]
    }
    set previous_to $to
    set members [lrange $flops $from $to]
    if {[llength $members] > $max_chain} {
      error "chain $chain of $clock holds [llength $members] flops"
    }
    set port [expr {$first_port + $chain}]
    set net  [port_net "scan_in\[$port\]"]
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
    drive_port "scan_out\[$port\]" $net
    puts $chain_file "chain $port $clock [llength $members]"
    foreach flop $members {
      puts $chain_file "  [$flop getName]"
    }
    puts [format "Scan: chain %2d on %-8s %5d flops, scan_in\[%d\] to scan_out\[%d\]" \
      $port $clock [llength $members] $port $port]
  }
}
close $chain_file

set unstitched 0
dict for {clock flops} $domain_flops {
  foreach flop $flops {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
      incr unstitched
      puts "Scan: [$flop getName] on '$clock' is on no chain"
    }
  }
}
if {$unstitched > 0} {
  error "$unstitched scan flops are on no chain"
}
