# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf once the tree is built
# ============================================================================
#
# Chains are stitched by location before the tree exists, so consecutive
# flops of a chain often sit on different leaves. At the top's tree stage,
# 6,415 of 8,112 hold misses at FF were scan hops (run 13), mostly between
# leaves whose delays scale differently from SS to FF. Here each chain keeps
# its flops, its ports and its synchronizer pairs, and its flops are
# regrouped by the clock net on their clock pin. A hop then leaves a leaf
# only once per group. Groups follow each other from the latest mean clock
# arrival to the earliest, so that a hop between leaves is captured no later
# than it is launched and needs no hold buffer for skew; only the first hop
# of each window runs from early to late. The flops within a group keep
# their order along the old chain, which follows their place.
#
# The chains are traced in the database, from each scan_in port to its
# scan_out port, so that the result does not depend on an earlier chain
# file; the new order is written to scan_chains.txt. Buffers that an earlier
# repair put on a scan hop are bypassed, and removed once they drive nothing.

set block [ord::get_db_block]
set ::scan_buffers [dict create]
estimate_parasitics -placement

proc scan_arrival {flop} {
  set arrival [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "scan reorder: no clock arrival at [$flop getName]/CLK"
  }
  return $arrival
}

if {![info exists ::scan_window]} {
  set ::scan_window 40
}

# Scan inputs on a net, through buffers: list of {iterm buffers}
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    if {$name eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $iterm
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set more [scan_loads $out]
        if {[llength $more]} {
          dict set ::scan_buffers [$inst getName] 1
        }
        lappend found {*}$more
      }
    }
  }
  return $found
}

# Does a net reach a port, through buffers?
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}

# Read the old chain file for the headers (port, clock)
set file [open $build_dir/scan_chains.txt]
set headers {}
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "chain"} {
    lappend headers [lrange $line 1 2]
  }
}
close $file

# Synchronizer instance paths: their two flops follow each other on a chain,
# first stage first, since the stitch keeps them so.
set sync_paths [unit_paths reset_sync]
proc sync_path {flop} {
  foreach path $::sync_paths {
    if {[string first "$path/" [$flop getName]] == 0} {
      return $path
    }
  }
  return ""
}

set chain_file [open $build_dir/scan_chains.txt.new w]
set cross_before 0
set cross_after  0
foreach header $headers {
  lassign $header port clock
  set in_name  "scan_in\[$port\]"
  set out_name "scan_out\[$port\]"
  set net [[$block findBTerm $in_name] getNet]
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] != 1} {
      error "scan chain $port forks after [llength $flops] flops"
    }
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 4000} {
      error "scan chain $port does not end"
    }
  }
  if {![reaches_port $net $out_name]} {
    error "scan chain $port does not reach $out_name"
  }

  # Units: a synchronizer's first stage stays ahead of its second, which
  # its own output feeds through D; a unit's leaf is its first flop's.
  set units {}
  set index 0
  set skip 0
  foreach flop $flops {
    if {$skip} {
      set skip 0
      incr index
      continue
    }
    set unit [list $flop]
    set next [lindex $flops [expr {$index + 1}]]
    set path [sync_path $flop]
    if {$next ne "" && $path ne "" && [sync_path $next] eq $path} {
      lappend unit $next
      set skip 1
    }
    lappend units [list $unit $index [scan_arrival $flop]]
    incr index
  }

  # Regrouped within windows of scan_window consecutive units, so that no
  # hop leaves its neighbourhood on the old chain: regrouped over a whole
  # chain, hops of several hundred um missed setup by 572 ps (run 13c).
  set order {}
  set leaves [dict create]
  set previous ""
  for {set start 0} {$start < [llength $units]} {incr start $::scan_window} {
    set groups [dict create]
    foreach unit [lrange $units $start [expr {$start + $::scan_window - 1}]] {
      set key [[[[lindex $unit 0 0] findITerm CLK] getNet] getName]
      if {$previous ne "" && $previous ne $key} {
        incr cross_before
      }
      set previous $key
      dict set leaves $key 1
      dict lappend groups $key $unit
    }
    set ranked {}
    dict for {key members} $groups {
      set sum 0.0
      foreach unit $members {
        set sum [expr {$sum + [lindex $unit 2]}]
      }
      lappend ranked [list $key [expr {$sum / [llength $members]}]]
    }
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
      foreach unit [dict get $groups [lindex $entry 0]] {
        lappend order {*}[lindex $unit 0]
      }
    }
  }
  set last ""
  foreach flop $order {
    set key [[[$flop findITerm CLK] getNet] getName]
    if {$last ne "" && $last ne $key} {
      incr cross_after
    }
    set last $key
  }

  # Restitch: each flop's SI from its new predecessor's QN, the port last.
  set net [[$block findBTerm $in_name] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  set bterm [$block findBTerm $out_name]
  $bterm disconnect
  $bterm connect $net

  puts $chain_file "chain $port $clock [llength $order]"
  foreach flop $order {
    puts $chain_file "  [$flop getName]"
  }
  puts [format "Scan reorder: chain %d on %s, %d flops, %d leaves" $port $clock [llength $order] [dict size $leaves]]
}
close $chain_file

# Buffers of the old scan hops left driving nothing are removed.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $::scan_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    dict unset ::scan_buffers $name
    incr removed
    set again 1
  }
}
file rename -force $build_dir/scan_chains.txt.new $build_dir/scan_chains.txt
puts "Scan reorder: leaf changes along the chains $cross_before before, $cross_after after; $removed scan buffers removed"
