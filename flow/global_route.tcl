# Global routing
source flow/common.tcl

open_stage shift_hold corners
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

# Route signals and clocks on met1 to met5
set_routing_layers -signal $::env(GRT_MIN_LAYER)-$::env(GRT_MAX_LAYER) \
  -clock $::env(GRT_CLOCK_MIN_LAYER)-$::env(GRT_MAX_LAYER)

# Keep back part of each layer's tracks
# The lower layers lose tracks to cell pins and the vias down to them, and
# met4 and met5 to the supply straps.
foreach layer {met1 met2 met3 met4 met5} adjustment $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and carry on past a small overflow
# The first full route left 119 overflowed edges in the band between the
# report SRAMs and the west coefficient bank. The detailed router can clear
# a few, and the congestion report lists them.
global_route -congestion_iterations $::env(GRT_ITERATIONS) \
  -congestion_report_file $build/reports/grt_congestion.rpt -allow_congestion -verbose

# Repair slew and capacitance on global-route parasitics
# Long nets detour round the SRAMs, which block met1 to met4, and the
# placement estimate (met1 wires along Steiner trees) reads short. On the
# shift-stage database of the release run, repairs on placement parasitics
# left setup at -1.342 ns (415 endpoints) at ss on global-route parasitics,
# inside the lanes' multipliers as well as across the die; repairs on
# global-route parasitics left -0.381 ns (40), and hold at ss and ff went
# from -0.097 ns to +0.075 ns, for 616 s in this stage against 204 s
# (runs/13). The resizer reroutes the nets that it changes as it goes, and
# the legalizer's moves are routed once at the end. With overflow left each
# reroute scanned the whole grid, and repair_design ran for over 45 minutes
# without finishing a pass (runs/11). global_route resets its iteration count
# to 50 when it is not given, so every incremental route states its own.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
global_route -start_incremental -congestion_iterations $::env(GRT_REPAIR_ITERATIONS)
set_placement_padding -masters $::env(SYNTH_TIE) -left $::env(PLACE_TIE_PADDING) -right $::env(PLACE_TIE_PADDING)
detailed_placement
global_route -end_incremental -congestion_iterations $::env(GRT_REPAIR_ITERATIONS) -allow_congestion \
  -congestion_report_file $build/reports/grt_congestion_design.rpt

# Add antenna diodes, where GRT_ANTENNA_ITERATIONS is above 0
# Diodes go in before the timing repair, which then sees their load. The
# ratio margin leaves room for the detailed router's longer wires. While
# hundreds of edges overflowed, the rerouting of the diode nets ran for over
# an hour in the router's maze search (runs/06, runs/07); with the placement
# of run 10 the probe route left 15.
if {$::env(GRT_ANTENNA_ITERATIONS) > 0} {
  repair_antennas $::env(GRT_DIODE) -iterations $::env(GRT_ANTENNA_ITERATIONS) \
    -ratio_margin $::env(GRT_ANTENNA_MARGIN)
} else {
  puts "global_route: antenna repair left to the detailed route"
}

# Repair setup, then hold with a margin, at both corners, on global-route parasitics
# Buffer removal stays off: a removal merges two nets, and the router then
# stopped with GRT-0013 (net not present in FastRouteCore structures when
# trying to merge, runs/11).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
global_route -start_incremental -congestion_iterations $::env(GRT_REPAIR_ITERATIONS)
detailed_placement
global_route -end_incremental -congestion_iterations $::env(GRT_REPAIR_ITERATIONS) -allow_congestion \
  -congestion_report_file $build/reports/grt_congestion_timing.rpt
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.txt

# Report timing at both corners
estimate_parasitics -global_routing
set report_stage global_route
set report_hold 1
set report_heading "Setup and hold at ss_100C_1v60 and ff_n40C_1v95, global routing parasitics"
source flow/timing_report.tcl

save_stage global_route
