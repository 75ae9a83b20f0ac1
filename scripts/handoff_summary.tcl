# ============================================================================
# handoff_summary.tcl : timing and IR summary of a sign-off run
# ============================================================================

lassign $argv level signoff_dir database
if {[llength $argv] != 3} {
  puts stderr "usage: handoff_summary.tcl LEVEL SIGNOFF_DIR DATABASE"
  exit 2
}

proc fail {message} {
  puts stderr "handoff summary of $::level: $message"
  exit 1
}

foreach path [list $signoff_dir/report.json $database] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
if {[file mtime $signoff_dir/report.json] < [file mtime $database]} {
  fail "the sign-off run in $signoff_dir is older than $database"
}

set file [open $signoff_dir/report.json]
set report [read $file]
close $file
if {![regexp {"verdict":\s*"(\w+)"} $report -> verdict]} {
  fail "no verdict in $signoff_dir/report.json"
}

puts "$level: database [file normalize $database]"
puts "$level: sign-off run [file normalize $signoff_dir], verdict $verdict"
puts ""

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Each slack row of the run's timing table is one endpoint:
# slack, max or min, check, output flag, slack in ns, endpoint, startpoint.
puts [format "%-6s %-6s %12s %12s %9s %12s %12s %9s" \
        mode corner setup_wns_ps setup_tns_ps endpoints hold_wns_ps hold_tns_ps endpoints]
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set table $signoff_dir/timing/$mode/$corner/sta.tsv
    if {![file exists $table]} {
      fail "$table is missing"
    }
    foreach delay {max min} {
      set worst($delay) ""
      set total($delay) 0.0
      set count($delay) 0
    }
    set file [open $table]
    while {[gets $file line] >= 0} {
      if {![string match "slack\t*" $line]} {
        continue
      }
      set fields [split $line "\t"]
      lassign $fields kind delay check output slack
      if {[llength $fields] != 7 || $delay ni {max min} || ![regexp {^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$} $slack]} {
        close $file
        fail "unread slack row in $table: $line"
      }
      set slack [expr {$slack * 1000.0}]
      if {$worst($delay) eq "" || $slack < $worst($delay)} {
        set worst($delay) $slack
      }
      if {$slack < 0} {
        set total($delay) [expr {$total($delay) + $slack}]
      }
      incr count($delay)
    }
    close $file
    foreach delay {max min} {
      if {$count($delay) == 0} {
        fail "$table holds no $delay slack"
      }
    }
    puts [format "%-6s %-6s %12.1f %12.1f %9d %12.1f %12.1f %9d" $mode $corner \
            $worst(max) $total(max) $count(max) $worst(min) $total(min) $count(min)]
  }
}
puts ""

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

puts [format "%-6s %14s %10s" net worst_drop_mv drop_pct]
foreach net {VDD VSS} {
  set log $signoff_dir/ir/$net.log
  if {![file exists $log]} {
    fail "$log is missing"
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+) V} $text -> volts] ||
      ![regexp {Percentage drop\s*:\s*([-0-9.eE+]+) %} $text -> percent]} {
    fail "no IR drop figure in $log"
  }
  puts [format "%-6s %14.2f %10.2f" $net [expr {$volts * 1000.0}] $percent]
}
