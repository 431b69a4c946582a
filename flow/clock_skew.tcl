# Skew of the CTS-built trees on the routed wires
source flow/common.tcl

open_stage eco corners
set_thread_count $::env(ROUTE_THREADS)
read_built_timing
set_cell_rules
set_routing_layers -signal $::env(GRT_MIN_LAYER)-$::env(GRT_MAX_LAYER) \
  -clock $::env(GRT_CLOCK_MIN_LAYER)-$::env(GRT_MAX_LAYER)

# Extract a saved database, max RC at the slow corner and min RC at the fast
# The files take the name given, so that the ECO's own stay as it left them.
proc extract_stage {stage name} {
  foreach corner {slow fast} rc {max min} {
    exec env EXTRACT_DB=$::build/$stage.odb EXTRACT_SPEF=$::build/${name}_$rc.spef EXTRACT_RC=$rc \
      openroad -no_init -no_splash -exit -threads $::env(ROUTE_THREADS) flow/extract.tcl \
      > $::build/logs/extract_${name}_$rc.log 2>@1
    read_spef -corner $corner $::build/${name}_$rc.spef
  }
  puts "skew: parasitics of $stage.odb"
}
extract_stage eco skew_start

# Late arrival at the slow corner of every register of a clock: {arrival name net}
proc register_arrivals {clock} {
  set rows {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      set arrival [get_property $pin arrival_max_fall]
    }
    if {[string is double -strict $arrival]} {
      lappend rows [list $arrival [$inst getName] [sta::sta_to_db_net [get_nets -of_objects $pin]]]
    }
  }
  return [lsort -real -index 0 $rows]
}

proc spread_of {rows} {
  return [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock buffers and inverters above a register's clock net, nearest first
# The walk stops at a clock gate, at anything that is not a one-input clock
# cell, and below the port net. A pad on the port net would take its long
# wire onto a small input, which broke the antenna rule in run 27.
proc tree_drivers {net} {
  set drivers {}
  for {set level 0} {$level < 32} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    lappend drivers $driver
  }
  return $drivers
}

# Note where every cell stands and which master it has
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Take the wires off every net of a cell that is new, moved or resized
proc unroute_changed {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# Put a pad in front of a tree buffer and its slew clone
set pad_cells 0
proc add_pad {driver} {
  set block [ord::get_db_block]
  lassign [$driver getLocation] x y
  set name skew_pad_[incr ::pad_cells]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SKEW_PAD_BUFFER)] $name]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set input [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$input getITerms] {
    if {[[$iterm getInst] getName] in [list [$driver getName] [$driver getName]_split]
        && [[$iterm getMTerm] getName] eq "A"} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$pad findITerm A] connect $input
  [$pad findITerm X] connect $net
  return $pad
}

proc remove_pad {pad} {
  set padded [[$pad findITerm X] getNet]
  set input [[$pad findITerm A] getNet]
  foreach iterm [$padded getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $padded
}

# Pad the earliest registers' branch until the spread is within the target
# Each step walks up from the earliest register and pads the highest tree
# buffer whose pad narrows the spread by SKEW_GAIN. A pad that puts any
# register past the latest one widens the spread and is taken off again.
set before [cell_places]
global_route -start_incremental
set pads {}
foreach clock $::env(SKEW_CLOCKS) {
  for {set step 1} {$step <= $::env(SKEW_STEPS)} {incr step} {
    set rows [register_arrivals $clock]
    set spread [spread_of $rows]
    lassign [lindex $rows 0] earliest early_name early_net
    lassign [lindex $rows end] latest late_name
    puts [format "skew: %s spread %.3f ns at ss, latest %s %.3f ns, earliest %s %.3f ns" \
      $clock $spread $late_name $latest $early_name $earliest]
    if {$spread <= $::env(SKEW_TARGET)} {
      break
    }
    set kept ""
    foreach driver [lreverse [tree_drivers $early_net]] {
      set pad [add_pad $driver]
      set new [spread_of [register_arrivals $clock]]
      if {$new <= $spread - $::env(SKEW_GAIN)} {
        set kept [$driver getName]
        lappend pads [$pad getName]
        break
      }
      remove_pad $pad
    }
    if {$kept eq ""} {
      puts "skew: $clock left, no pad narrows the spread"
      break
    }
    puts [format "skew: %s step %d, pad on %s, spread %.3f ns" $clock $step $kept $new]
  }
}

# Legalize the pads and route the changed nets
if {[llength $pads] > 0} {
  set_placement_padding -masters $::env(SYNTH_TIE) -left $::env(PLACE_TIE_PADDING) -right $::env(PLACE_TIE_PADDING)
  detailed_placement
  puts "skew: [unroute_changed $before] nets to route again after [llength $pads] pads"
  global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
  set options [list -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
    -output_drc $::build/reports/skew_drc.rpt]
  detailed_route {*}$options

  # Repair antennas that the routed wires break
  # The check reads the real wires here, so the repair takes no margin. With
  # the global route's margin it gave a diode to every net near the limit,
  # and one more diode on an SRAM read net of 21 put its slew at 0.63 ns at
  # ss against 0.5 (run 27).
  for {set round 1} {$round <= $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    puts "skew: antenna repair round $round"
    repair_antennas $::env(GRT_DIODE) -iterations 1 -ratio_margin 0
    detailed_route {*}$options
  }
  check_antennas -report_file $::build/reports/skew_antennas.txt
} else {
  global_route -end_incremental -congestion_iterations $::env(GRT_REPAIR_ITERATIONS) -allow_congestion
}
save_stage skew

# Report the routed result
extract_stage skew skew
foreach clock $::env(SKEW_CLOCKS) {
  puts [format "skew: %s spread %.3f ns at ss, routed" $clock [spread_of [register_arrivals $clock]]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Count the endpoints below the shift hold margin
set out $::build/reports/skew_shift_hold.txt
exec env CHECK_DB=$::build/skew.odb CHECK_SPEF_MAX=$::build/skew_max.spef CHECK_SPEF_MIN=$::build/skew_min.spef \
  CHECK_OUT=$out openroad -no_init -no_splash -exit -threads $::env(ROUTE_THREADS) flow/shift_check.tcl \
  > $::build/logs/shift_check_skew.log 2>@1
set file [open $out]
set lines [split [string trim [read $file]] \n]
close $file
puts "skew: [llength [lsearch -all -inline -not $lines {}]] endpoints below $::env(ECO_SHIFT_HOLD_MARGIN) ns of hold in shift"
