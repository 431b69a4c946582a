# Timing ECO on the routed database
source flow/common.tcl

open_stage route corners
set_thread_count $::env(ROUTE_THREADS)
read_built_timing
set_cell_rules
unset_case_analysis [get_ports {scan_en test_mode}]

# Time hold across the clocks as shift does
# In shift one tester clock drives all four trees, so the crossings that the
# functional constraints cut for hold are timed there with all edges at 0.
# Repair saw only the functional constraints after the shift stage, and the
# routed block missed hold in shift by 0.035 ns at ff on two clk_smp to
# clk_core endpoints (runs/13). With the cuts lifted, every launch and
# capture edge of the four clocks starts at 0, so the tightest hold check of
# a crossing is the one that shift makes.
foreach {from to} {clk_smp {clk_core clk_fab clk_ts} clk_ts {clk_core clk_fab clk_smp}
                   {clk_core clk_fab} {clk_smp clk_ts}} {
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
set_routing_layers -signal $::env(GRT_MIN_LAYER)-$::env(GRT_MAX_LAYER) \
  -clock $::env(GRT_CLOCK_MIN_LAYER)-$::env(GRT_MAX_LAYER)

# Extract the routed wires of a saved database in a session of its own
# The slow corner reads the max RC corner's wires and the fast corner the min
# RC corner's, as sign-off pairs them.
proc extract_routed {stage} {
  foreach corner {slow fast} rc {max min} {
    exec env EXTRACT_DB=$::build/$stage.odb EXTRACT_SPEF=$::build/${stage}_$rc.spef EXTRACT_RC=$rc \
      openroad -no_init -no_splash -exit -threads $::env(ROUTE_THREADS) flow/extract.tcl \
      > $::build/logs/extract_${stage}_$rc.log 2>@1
    read_spef -corner $corner $::build/${stage}_$rc.spef
  }
  puts "eco: parasitics of $stage.odb, max RC at the slow corner and min RC at the fast"
}
extract_routed route

# Count the endpoints to mend
proc failing_endpoints {} {
  set setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts "eco: $setup setup endpoints below 0, $hold hold endpoints below $::env(ECO_HOLD_MARGIN) ns"
  return [expr {$setup + $hold}]
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {[failing_endpoints] == 0} {
    break
  }
  puts "eco: round $round"

  # Note where every cell stands and which master it has
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair on the extracted parasitics
  # No buffer removal while the incremental route is open (GRT-0013, runs/11).
  # Slew and capacitance first: a detour at global route left a clock-gate
  # enable net of 0.52 pF with a 5 ns slew that placement parasitics hid
  # (runs/07).
  # The nets that a repair makes have no parasitics until they are routed, so
  # the resizer sees no wire on them. In run 13 it drove such nets with
  # clkbuf_1 and buf_2 wire buffers, and all 22 capacitance misses of the
  # sign-off run (up to 244 fF against 181) and its worst setup path (2.07 ns
  # in one clkbuf_1) were on them. The weak buffers are barred while slew,
  # capacitance and setup are repaired; hold repair keeps its delay cells.
  global_route -start_incremental
  set weak [get_lib_cells -quiet [lmap cell $::env(ECO_WEAK_BUFFERS) {string cat */ $cell}]]
  set_dont_use $weak
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_buffer_removal -verbose
  unset_dont_use $weak
  set_cell_rules
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set_placement_padding -masters $::env(SYNTH_TIE) -left $::env(PLACE_TIE_PADDING) -right $::env(PLACE_TIE_PADDING)
  detailed_placement

  # Take the wires off every net of a new, moved or resized cell
  # The detailed router then routes those nets again from their new guides.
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
  puts "eco: [dict size $touched] nets to route again"

  # Route them globally, and carry on past overflow
  # The first round of run 12 stopped here with GRT-0232 (routing congestion
  # too high) on 4,075 nets. The detailed router clears what the guides leave
  # over, as it did after 71 overflowed edges in run 11. The route takes the
  # global route stage's iterations: with three, the round of run 13 left
  # overflow, and the diode round's own reroute then marked the guides
  # congested, so that the detailed router refused them (DRT-0352).
  global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file $build/reports/eco_congestion.rpt

  detailed_route -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
    -output_drc $build/reports/eco_drc.rpt

  # Protect the rerouted nets from antenna breaks
  # New hold buffers at the ports sit at the end of long met3 wires. The diode
  # repair reroutes its nets globally, and in run 12 it stopped with GRT-0232
  # on the overflow that the incremental route had left, so the router is
  # told to carry on past it here too. A repair that still fails has its
  # diodes routed and ends the rounds; sign-off's antenna check reports what
  # is left.
  grt::set_allow_congestion 1
  for {set pass 1} {$pass <= $::env(ECO_ANTENNA_ROUNDS)} {incr pass} {
    if {[check_antennas] == 0} {
      break
    }
    set failed [catch {repair_antennas $::env(GRT_DIODE) -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)} message]
    # Guides that the diode repair's reroute marked congested are routed
    # again globally with congestion allowed, which clears the mark, before
    # the detailed route takes them.
    if {[catch {detailed_route -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
                  -output_drc $build/reports/eco_drc.rpt} route_message]} {
      puts "eco: detailed route refused the guides in antenna round $pass: $route_message"
      global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
        -congestion_report_file $build/reports/eco_congestion_antenna.rpt
      detailed_route -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
        -output_drc $build/reports/eco_drc.rpt
    }
    if {$failed} {
      puts "eco: antenna repair stopped in round $pass: $message"
      break
    }
  }
  save_stage eco
  extract_routed eco
}
failing_endpoints

# Report timing at both corners
set report_stage eco
set report_hold 1
set report_heading "Setup and hold at ss_100C_1v60 and ff_n40C_1v95, extracted after the ECO"
source flow/timing_report.tcl

save_stage eco
