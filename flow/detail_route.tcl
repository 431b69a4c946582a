# Detailed routing
source flow/common.tcl

open_stage global_route
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(GRT_MIN_LAYER)-$::env(GRT_MAX_LAYER) \
  -clock $::env(GRT_CLOCK_MIN_LAYER)-$::env(GRT_MAX_LAYER)

if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

# Route with a fixed seed
set options [list -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
  -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$options

# Repair antennas that the routed wires still break
# Each round adds diodes beside the failing gates and routes again.
for {set round 1} {$round <= $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  puts "route: antenna repair round $round"
  repair_antennas $::env(GRT_DIODE) -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  detailed_route {*}$options
}
check_antennas -report_file $build/reports/route_antennas.txt

save_stage route
