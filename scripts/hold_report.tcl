# Hold report by domain pair and SRAM pin

set report_name hold_report
source scripts/extract.tcl

set hold_limit [report_setting REPORT_HOLD_LIMIT 0.0]
set parts $build/reports/hold_report
set sram_groups {addr0 din0 csb0 web0 wmask0 addr1 csb1}

# Read each corner with the SPEF of its RC corner, where one is named
# REPORT_RC_SPEF holds %s for the RC corner (max at ss, nom at tt, min at ff).
# Left empty, every corner reads the one SPEF of scripts/extract.tcl.
set rc_spef [report_setting REPORT_RC_SPEF ""]
set rc_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {$rc_spef ne "" && [info exists ::env(REPORT_CORNER)]} {
  set report_spef [format $rc_spef [dict get $rc_corners $::env(REPORT_CORNER)]]
}

# Keep the worst slack of one endpoint
proc note_endpoint {table key slack} {
  upvar 1 $table entries
  if {![dict exists $entries $key] || $slack < [dict get $entries $key]} {
    dict set entries $key $slack
  }
}

# Count endpoints, failures and the worst slack of a list of slacks
proc slack_summary {slacks} {
  set failing 0
  set worst ""
  foreach slack $slacks {
    if {$slack < $::hold_limit} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list [llength $slacks] $failing [format %.4f $worst]]
}

# Name the launching side of a path
# Registers launch from their clock tree. Inputs launch from the clock of
# their input delay, and the resets, which have none, as unclocked inputs.
proc launch_of {end group} {
  if {$group ne "input"} {
    return $group
  }
  set clock [get_property $end startpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return in:none
  }
  return in:[get_name $clock]
}

# Name the capturing side of a path
# Outputs capture on the clock of their output delay, registers and SRAM
# pins on the tree of their clock pin. A bound that ends on a gate with no
# clock captures on none. A path bounded by set_max_delay
# -ignore_clock_latency has no target clock path, so its tree is found
# from the clock pin of the endpoint's cell.
proc capture_of {end domains} {
  set pin [$end pin]
  if {[$pin is_top_level_port]} {
    set clock [$end target_clk]
    if {$clock eq "" || $clock eq "NULL"} {
      return out:none
    }
    return out:[get_name $clock]
  }
  set target [$end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set clock_pin [get_full_name [$target pin]]
    if {[dict exists $domains $clock_pin]} {
      return [dict get $domains $clock_pin]
    }
  }
  set clock_pins [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock==1"]
  foreach clock_pin $clock_pins {
    set name [get_full_name $clock_pin]
    if {[dict exists $domains $name]} {
      return [dict get $domains $name]
    }
  }
  if {[llength $clock_pins] == 0 && [$end target_clk] eq "NULL"} {
    return none
  }
  return unknown
}

# Measure one corner and mode
proc measure_session {} {
  lassign [open_report_session hold_report] corner mode
  lassign [clock_trees hold_report] domains cells
  require_clock_trees hold_report $cells
  set sram_masters $::env(SRAM_MACROS)

  # Group the startpoints by clock tree
  # Register and SRAM clock pins launch from their tree, data inputs from
  # the port side.
  set starts {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $domains $name]} {
      report_stop hold_report "$name is on no clock port's tree"
    }
    dict lappend starts [dict get $domains $name] $pin
  }
  dict set starts input [all_inputs -no_clocks]

  # Find the worst hold path to every endpoint from each launch group
  set pair_slacks {}
  set endpoint_slacks {}
  set sram_slacks {}
  set roles {}
  dict for {group pins} $starts {
    set ends [find_timing_paths -path_delay min -from $pins -group_path_count 1000000 -endpoint_path_count 1]
    puts "hold_report: [llength $ends] hold endpoints timed from $group"
    foreach end $ends {
      set slack [get_property $end slack]
      set pin [$end pin]
      set name [get_full_name $pin]
      dict incr roles [$end check_role]
      dict lappend pair_slacks [list [launch_of $end $group] [capture_of $end $domains]] $slack
      note_endpoint endpoint_slacks $name $slack

      # Note SRAM input pins by macro and pin group
      if {![$pin is_top_level_port]} {
        set inst [$pin instance]
        if {[get_property $inst ref_name] in $sram_masters} {
          regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} pin_group
          note_endpoint sram_slacks [list [get_full_name $inst] $pin_group $name] $slack
        }
      }
    }
  }
  puts "hold_report: checks [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"

  # Find the crossings whose hold the constraints cut
  # A pair with setup or max-delay paths and no hold path has its hold
  # checks removed by the constraints; it is listed with the endpoints of
  # its bound.
  set bounded {}
  dict for {group pins} $starts {
    set ends [find_timing_paths -path_delay max -from $pins -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set pair [list [launch_of $end $group] [capture_of $end $domains]]
      dict set bounded $pair [get_full_name [$end pin]] 1
    }
  }
  set cut_lines {}
  foreach pair [lsort [dict keys $bounded]] {
    if {![dict exists $pair_slacks $pair]} {
      set count [dict size [dict get $bounded $pair]]
      lappend cut_lines [list cut {*}$pair $count]
      puts [format "hold_report: %s %s %-9s -> %-9s %6d endpoints, hold cut by the constraints" \
        $mode $corner {*}$pair $count]
    }
  }

  # Catch any failing endpoint that no launch group reached
  set failing [find_timing_paths -path_delay min -slack_max $::hold_limit -group_path_count 1000000 \
    -endpoint_path_count 1]
  foreach end $failing {
    set slack [get_property $end slack]
    set name [get_full_name [$end pin]]
    if {$slack < $::hold_limit && ![dict exists $endpoint_slacks $name]} {
      dict lappend pair_slacks {unknown unknown} $slack
      note_endpoint endpoint_slacks $name $slack
      puts "hold_report: $name fails hold outside every launch group"
    }
  }
  if {[dict size $endpoint_slacks] == 0} {
    report_stop hold_report "no hold checks found"
  }

  # Sum up domain pairs
  set lines {}
  foreach pair [lsort [dict keys $pair_slacks]] {
    lassign [slack_summary [dict get $pair_slacks $pair]] count fails worst
    lappend lines [list pair {*}$pair $count $fails $worst]
    puts [format "hold_report: %s %s %-9s -> %-9s %6d endpoints %5d failing, worst %.3f ns" \
      $mode $corner {*}$pair $count $fails $worst]
  }
  set lines [concat $lines $cut_lines]

  # Sum up SRAM pin groups
  # Every input bit of a group is timed, tied to a constant or a miss.
  set groups {}
  dict for {key slack} $sram_slacks {
    lassign $key inst pin_group
    dict lappend groups [list $inst $pin_group] $slack
  }
  set srams {}
  foreach master $sram_masters {
    lappend srams {*}[get_cells -quiet -hierarchical -filter "ref_name==$master"]
  }
  if {[llength $srams] == 0} {
    report_stop hold_report "no SRAM instances of $sram_masters"
  }
  foreach inst $srams {
    set inst_name [get_full_name $inst]
    foreach pin_group $::sram_groups {
      set bits 0
      set tied 0
      foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {![regexp "^$pin_group\(\\\[\[0-9\]+\\\])?\$" [get_property $pin lib_pin_name]]} {
          continue
        }
        incr bits
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          incr tied
        }
      }
      if {$bits == 0} {
        report_stop hold_report "$inst_name has no $pin_group pins"
      }
      set timed {0 0 none}
      if {[dict exists $groups [list $inst_name $pin_group]]} {
        set timed [slack_summary [dict get $groups [list $inst_name $pin_group]]]
      }
      lappend lines [list sram $inst_name $pin_group $bits $tied {*}$timed]
      set open [expr {$bits - $tied - [lindex $timed 0]}]
      if {$open != 0} {
        puts "hold_report: $inst_name $pin_group has $open input bits neither timed nor tied"
      }
    }
  }

  # Sum up the whole design
  set summary [slack_summary [dict values $endpoint_slacks]]
  lappend lines [list total {*}$summary]
  lappend lines [list spef $::report_spef]
  puts [format "hold_report: %s %s %d endpoints, %d failing, worst %.3f ns" $mode $corner {*}$summary]

  # Write the figures
  file mkdir $::parts
  set handle [open $::parts/${mode}_$corner.txt w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  puts "hold_report: session $mode $corner done"
}

# Name a launch or capture side for the tables
# In shift the four trees all carry clk_scan, so rows name the tree.
proc side_label {mode side} {
  if {[regexp {^(in|out):(.*)$} $side -> kind clock]} {
    set word [expr {$kind eq "in" ? "inputs" : "outputs"}]
    if {$clock eq "none"} {
      return "unclocked $word"
    }
    return "$word ($clock)"
  }
  if {$side eq "none"} {
    return "unclocked pins"
  }
  if {$mode eq "shift" && $side in $::report_ports} {
    return "$side tree"
  }
  return $side
}

# Cell of a table: worst slack and failing count
proc table_cell {entries key} {
  if {![dict exists $entries $key]} {
    return [format %-22s -]
  }
  set figures [dict get $entries $key]
  if {[lindex $figures 0] eq "cut"} {
    return [format %-22s "cut, [lindex $figures 1] bounded"]
  }
  lassign $figures count fails worst
  if {$worst eq "none"} {
    return [format %-22s "no check"]
  }
  return [format %-22s [format "%7.3f %4d/%d" $worst $fails $count]]
}

# Judge every session against the limit
proc judge_sessions {failed} {
  set lines [report_header "Hold slack by launch and capture tree, and by SRAM input pin group"]
  if {$::rc_spef eq "" && $::report_rc eq "corners"} {
    lappend lines "RC corner: each corner's own, as sign-off pairs them (max RC at ss, nom at tt, min RC at ff)"
  } elseif {$::rc_spef eq ""} {
    lappend lines "RC corner: the one SPEF above, read at every corner (scripts/extract.tcl extracts it with the"
    lappend lines "  platform's rcx_patterns.rules, a nominal RC corner); sign-off extracts max RC at ss and min RC at ff"
  } else {
    lappend lines "RC corner: $::rc_spef with max RC at ss, nom at tt and min at ff"
  }
  lappend lines "Limit: hold slack $::hold_limit ns or more at every endpoint"
  lappend lines "Each cell: worst slack (ns) of the hold and removal checks and failing/timed endpoints, counted at"
  lappend lines "  the worst path from that launch tree"
  lappend lines "Launch and capture are the clock ports whose trees reach the registers; inputs and outputs are named"
  lappend lines "  by the clock of their port delay"
  lappend lines "cut: the constraints remove the hold check of that pair (set_false_path -hold between asynchronous"
  lappend lines "  clocks, and from the resets); the endpoints of its set_max_delay bound are counted"
  lappend lines "Shift mode runs clk_scan on all four ports, so its pairs are trees, not clocks"
  lappend lines "SRAM groups: bits of the group, bits tied to a constant (no check), then the timed bits"
  lappend lines ""

  set misses {}
  foreach run $failed {
    lappend misses "session $run"
  }
  foreach mode $::report_modes {
    set pairs {}
    set srams {}
    set totals {}
    foreach corner $::report_corners {
      set file $::parts/${mode}_$corner.txt
      # A session whose figures are gone is a miss, never a skip: in run 21
      # a second report started beside the first deleted the first one's
      # func tt figures, and the table was judged without them.
      if {![file exists $file]} {
        lappend misses "no figures for $mode $corner ($file)"
        continue
      }
      foreach row [read_report_part $file] {
        switch [lindex $row 0] {
          pair {
            set figures [lrange $row end-2 end]
            lassign $figures count fails worst
            foreach figure $figures {
              report_number hold_report $figure
            }
            dict set pairs [lrange $row 1 2] $corner $figures
            if {$fails > 0} {
              lappend misses [format "%d failing hold endpoints %s to %s at %s %s, worst %.3f ns" \
                $fails {*}[lrange $row 1 2] $mode $corner $worst]
            }
            if {"unknown" in [lrange $row 1 2]} {
              lappend misses "$count hold endpoints with an unknown side at $mode $corner"
            }
          }
          cut {
            report_number hold_report [lindex $row 3]
            dict set pairs [lrange $row 1 2] $corner [list cut [lindex $row 3]]
          }
          sram {
            lassign $row kind inst pin_group bits tied count fails worst
            foreach figure [list $bits $tied $count $fails] {
              report_number hold_report $figure
            }
            if {$worst ne "none"} {
              report_number hold_report $worst
            }
            dict set srams [list $inst $pin_group] $corner [list $count $fails $worst]
            dict set srams [list $inst $pin_group] bits "$bits $tied"
            set open [expr {$bits - $tied - $count}]
            if {$open != 0} {
              lappend misses "$inst $pin_group has $open input bits neither timed nor tied at $mode $corner"
            }
            if {$fails > 0} {
              lappend misses [format "%d failing hold endpoints at %s %s at %s %s, worst %.3f ns" \
                $fails $inst $pin_group $mode $corner $worst]
            }
          }
          total {
            set figures [lrange $row 1 3]
            foreach figure $figures {
              report_number hold_report $figure
            }
            dict set totals $corner $figures
          }
          spef {
            lappend lines "Parasitics of $mode $corner: [lindex $row 1]"
          }
          default {
            report_stop hold_report "unparsed line in $file: $row"
          }
        }
      }
      if {![dict exists $totals $corner]} {
        lappend misses "no total for $mode $corner"
      }
    }

    # Tabulate the mode
    set columns [join [lmap corner $::report_corners {format %-22s $corner}] " "]
    lappend lines "" "Mode $mode, domain pairs" [format "%-20s %-20s %s" launch capture $columns]
    foreach pair [lsort [dict keys $pairs]] {
      set cells [lmap corner $::report_corners {table_cell [dict get $pairs $pair] $corner}]
      lassign $pair launch capture
      lappend lines [format "%-20s %-20s %s" [side_label $mode $launch] [side_label $mode $capture] [join $cells " "]]
    }
    set cells [lmap corner $::report_corners {table_cell $totals $corner}]
    lappend lines [format "%-41s %s" "all endpoints" [join $cells " "]] ""
    lappend lines "Mode $mode, SRAM input pins (estimates)" [format "%-21s %-7s %-10s %s" instance group "bits/tied" $columns]
    foreach key [lsort [dict keys $srams]] {
      set entries [dict get $srams $key]
      set cells {}
      foreach corner $::report_corners {
        lassign [dict get $entries bits] bits tied
        if {$tied == $bits} {
          lappend cells [format %-22s tied]
        } else {
          lappend cells [table_cell $entries $corner]
        }
      }
      lappend lines [format "%-21s %-7s %-10s %s" {*}$key [join [dict get $entries bits] /] [join $cells " "]]
    }
  }

  # Write the report
  set handle [open $::build/reports/hold_report.txt w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  puts "hold_report: wrote $::build/reports/hold_report.txt"
  if {[llength $misses] > 0} {
    foreach miss $misses {
      puts "hold_report: miss $miss"
    }
    set more [expr {[llength $misses] > 1 ? " and [expr {[llength $misses] - 1}] more" : ""}]
    puts "hold_report: FAIL [lindex $misses 0]$more"
    exit 1
  }
  puts "hold_report: PASS"
}

# Measure one session, or run them all and judge
if {[info exists ::env(REPORT_CORNER)]} {
  measure_session
} else {
  judge_sessions [run_report_sessions hold_report scripts/hold_report.tcl $parts]
}
