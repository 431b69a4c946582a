# Clock tree report

set report_name clock_report
source scripts/extract.tcl

set skew_limit [report_setting REPORT_SKEW_LIMIT 0.6]
set insertion_limits [report_setting REPORT_INSERTION_LIMITS "clk_core 3.5 clk_fab 3.5 clk_smp 3.0 clk_ts 3.0"]
set parts $build/reports/clock_report

# Active edge of a register clock pin
# Taken from the Liberty arc to the output, once for each cell and pin.
proc active_edge {pin} {
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if {[info exists ::active_edges($key)]} {
    return $::active_edges($key)
  }
  set active rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  set ::active_edges($key) $active
  return $active
}

# Latency of one edge at a pin, in ns from the clock's source edge
# Returns each clock that reaches the pin with the midpoint of its early and
# late arrival, so the on-chip derates cancel.
proc pin_latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set extremes {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
        continue
      }
      if {$kind eq "ideal"} {
        report_stop clock_report "$clock is ideal at [get_full_name $pin]"
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9}]
      if {[dict exists $extremes $clock $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $extremes $clock $side]) : max($time, [dict get $extremes $clock $side])}]
      }
      dict set extremes $clock $side $time
    }
    $paths finish
  }
  set found {}
  dict for {clock times} $extremes {
    if {[dict exists $times min] && [dict exists $times max]} {
      dict set found $clock [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
    }
  }
  return $found
}

# Measure one corner and mode
proc measure_session {} {
  lassign [open_report_session clock_report] corner mode
  lassign [clock_trees clock_report] domains cells
  require_clock_trees clock_report $cells
  set sram_masters $::env(SRAM_MACROS)

  # Find the latency of every register and SRAM clock pin
  set unreached 0
  set latencies {}
  set sram_lines {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $domains $name]} {
      incr unreached
      if {$unreached <= 5} {
        puts "clock_report: $name is on no clock port's tree"
      }
      continue
    }
    set port [dict get $domains $name]
    set found [pin_latency $pin [active_edge $pin]]
    if {[dict size $found] != 1} {
      report_stop clock_report "$name has [dict size $found] clocks ([dict keys $found])"
    }
    lassign $found clock latency
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      lappend sram_lines [list sram $port $name [format %.4f $latency]]
      continue
    }
    dict lappend latencies $port [list $latency $name $clock]
  }
  if {$unreached > 0} {
    report_stop clock_report "$unreached register clock pins are on no clock port's tree"
  }

  # Sum up each tree
  set lines {}
  foreach port $::report_ports {
    if {![dict exists $latencies $port]} {
      report_stop clock_report "$port tree reaches no register"
    }
    set pins [lsort -real -index 0 [dict get $latencies $port]]
    set total 0.0
    foreach entry $pins {
      set total [expr {$total + [lindex $entry 0]}]
    }
    lassign [lindex $pins 0] least least_pin clock
    lassign [lindex $pins end] most most_pin
    set mean [expr {$total / [llength $pins]}]
    set skew [expr {$most - $least}]
    lappend lines [list domain $port $clock [llength $pins] [format %.4f $most] [format %.4f $mean] \
      [format %.4f $least] [format %.4f $skew] $most_pin $least_pin]
    puts [format "clock_report: %s %s %s %d registers, insertion max %.3f mean %.3f min %.3f, skew %.3f ns" \
      $mode $corner $port [llength $pins] $most $mean $least $skew]
  }

  # Write the figures
  file mkdir $::parts
  set handle [open $::parts/${mode}_$corner.txt w]
  foreach line [concat $lines $sram_lines] {
    puts $handle $line
  }
  close $handle
  puts "clock_report: session $mode $corner done"
}

# Judge every session against the limits
proc judge_sessions {failed} {
  set header [report_header "Clock trees: insertion delay and skew at each corner and mode"]
  lappend header "Latency: the midpoint of early and late arrival of each register's active edge, from the clock port,"
  lappend header "  with the delay of the SDC's port driver (sky130_fd_sc_hd__clkbuf_8) into the port net"
  lappend header "Insertion limit binds the longest latency of a register clock pin; the mean is listed"
  lappend header "Skew: longest minus shortest register latency in one tree; clock gates are not registers"
  lappend header "Shift mode: clk_scan on all four ports, one row per tree, with the limit of the port's own clock"
  lappend header "SRAM clock pins are listed apart and are not judged"
  lappend header ""

  set table [list [format "%-6s %-13s %-9s %-9s %9s %8s %8s %8s %8s %7s %7s  %s" \
    mode corner clock tree registers max_ns mean_ns min_ns skew_ns max_lim skew_lim result]]
  set misses {}
  foreach run $failed {
    lappend misses "session $run"
  }
  set sram_table {}
  foreach mode $::report_modes {
    foreach corner $::report_corners {
      set file $::parts/${mode}_$corner.txt
      # A session whose figures are gone is a miss, never a skip: in run 21
      # a second report started beside the first deleted the first one's
      # func tt figures, and the table was judged without them.
      if {![file exists $file]} {
        lappend misses "no figures for $mode $corner ($file)"
        continue
      }
      set seen {}
      foreach row [read_report_part $file] {
        switch [lindex $row 0] {
          sram {
            lassign $row kind port pin latency
            dict set sram_table $pin "$mode $corner" [report_number clock_report $latency]
            dict set sram_table $pin port $port
          }
          domain {
            lassign $row kind port clock count most mean least skew most_pin least_pin
            foreach figure [list $count $most $mean $least $skew] {
              report_number clock_report $figure
            }
            dict set seen $port 1
            set limit [dict get $::insertion_limits $port]
            set result pass
            if {$count == 0} {
              set result fail
              lappend misses "$port has no registers in $mode $corner"
            }
            if {$most > $limit} {
              set result fail
              lappend misses [format "insertion %.3f ns in %s at %s %s (limit %s)" $most $port $mode $corner $limit]
            }
            if {$skew > $::skew_limit} {
              set result fail
              lappend misses [format "skew %.3f ns in %s at %s %s (limit %s)" $skew $port $mode $corner $::skew_limit]
            }
            lappend table [format "%-6s %-13s %-9s %-9s %9d %8.3f %8.3f %8.3f %8.3f %7s %7s  %s" \
              $mode $corner $clock $port $count $most $mean $least $skew $limit $::skew_limit $result]
          }
          default {
            report_stop clock_report "unparsed line in $file: $row"
          }
        }
      }
      foreach port $::report_ports {
        if {![dict exists $seen $port]} {
          lappend misses "no figures for $port at $mode $corner"
        }
      }
    }
  }

  # List the SRAM clock pins
  set columns {}
  foreach mode $::report_modes {
    foreach corner $::report_corners {
      lappend columns "$mode $corner"
    }
  }
  set sram_lines [list "" "SRAM clock pin latency (ns, estimates)" \
    [format "%-28s %-9s %s" pin tree [join [lmap column $columns {format %-19s $column}] " "]]]
  foreach pin [lsort [dict keys $sram_table]] {
    set values {}
    foreach column $columns {
      set value -
      if {[dict exists $sram_table $pin $column]} {
        set value [format %.3f [dict get $sram_table $pin $column]]
      }
      lappend values [format %-19s $value]
    }
    lappend sram_lines [format "%-28s %-9s %s" $pin [dict get $sram_table $pin port] [join $values " "]]
  }

  # Write the report
  set handle [open $::build/reports/clock_report.txt w]
  foreach line [concat $header $table $sram_lines] {
    puts $handle $line
  }
  close $handle
  foreach line $table {
    puts "clock_report: $line"
  }
  puts "clock_report: wrote $::build/reports/clock_report.txt"
  if {[llength $misses] > 0} {
    foreach miss $misses {
      puts "clock_report: miss $miss"
    }
    set more [expr {[llength $misses] > 1 ? " and [expr {[llength $misses] - 1}] more" : ""}]
    puts "clock_report: FAIL [lindex $misses 0]$more"
    exit 1
  }
  puts "clock_report: PASS"
}

# Measure one session, or run them all and judge
if {[info exists ::env(REPORT_CORNER)]} {
  measure_session
} else {
  judge_sessions [run_report_sessions clock_report scripts/clock_report.tcl $parts]
}
