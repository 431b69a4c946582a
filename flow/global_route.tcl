# Global routing
source flow/common.tcl

open_stage shift_hold corners
read_built_timing
set_cell_rules
unset_case_analysis [get_ports {scan_en test_mode}]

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

# Repair on placement parasitics
# With global-route parasitics every repair reroutes its nets at once, and
# with overflow left each reroute scans the whole grid: repair_design ran for
# over 45 minutes without finishing a pass. The repairs read placement
# parasitics instead, and the changed nets are routed once at the end of each
# step. The ECO repairs again on extracted parasitics. global_route resets
# its iteration count to 50 when it is not given, so every incremental route
# states its own.
global_route -start_incremental -congestion_iterations $::env(GRT_REPAIR_ITERATIONS)
estimate_parasitics -placement
repair_design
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

# Repair setup, then hold with a margin, at both corners
# Buffer removal stays off while the incremental route is open: a removal
# merges two nets, and the router then stopped with GRT-0013 (net not present
# in FastRouteCore structures when trying to merge, runs/11).
global_route -start_incremental -congestion_iterations $::env(GRT_REPAIR_ITERATIONS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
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
