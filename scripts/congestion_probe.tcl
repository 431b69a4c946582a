# Global route congestion probe
source flow/common.tcl

# Open a placed database
# PROBE_DB names any database (place.odb by default). The probe routes it as
# flow/global_route.tcl does and saves nothing.
set database [expr {[info exists ::env(PROBE_DB)] && $::env(PROBE_DB) ne "" ? $::env(PROBE_DB) : "$build/place.odb"}]
set label [file rootname [file tail $database]]
read_views
read_db $database
puts "probe: routing $database"

set_routing_layers -signal $::env(GRT_MIN_LAYER)-$::env(GRT_MAX_LAYER) \
  -clock $::env(GRT_CLOCK_MIN_LAYER)-$::env(GRT_MAX_LAYER)
foreach layer {met1 met2 met3 met4 met5} adjustment $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "probe: adjustments $::env(GRT_ADJUSTMENTS) on met1 to met5"

# Route with the flow's iterations
set report $build/reports/probe_${label}_congestion.rpt
set start [clock seconds]
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $report -allow_congestion -verbose
puts "probe: routed in [expr {[clock seconds] - $start}] s"

# Count overflowed edges by layer and by tile
# Each report entry gives an edge's box, layer and overflow. Tiles are
# PROBE_TILE um square, named by their lower-left corner.
set tile [expr {[info exists ::env(PROBE_TILE)] ? $::env(PROBE_TILE) : 100}]
set by_layer {}
set by_tile {}
set entries 0
set layer ""
# The router writes no report when nothing overflows.
if {![file exists $report]} {
  close [open $report w]
}
set channel [open $report r]
while {[gets $channel line] >= 0} {
  if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+)\) - \( *([-0-9.]+), *([-0-9.]+)\) on Layer *(\S*)} $line -> x0 y0 x1 y1 layer]} {
    incr entries
    dict incr by_layer [expr {$layer eq "" ? "-" : $layer}]
    set key [format "%5.0f %5.0f" [expr {floor(($x0 + $x1) / 2.0 / $tile) * $tile}] [expr {floor(($y0 + $y1) / 2.0 / $tile) * $tile}]]
    dict incr by_tile $key
  }
}
close $channel
puts "probe: $entries congested edges in $report"
dict for {name count} $by_layer {
  puts [format "probe: layer %-5s %6d" $name $count]
}

# List the worst tiles
set ranked [lsort -integer -decreasing -stride 2 -index 1 $by_tile]
puts [format "probe: worst %d um tiles (x y of the lower-left corner, edges)" $tile]
foreach {key count} [lrange $ranked 0 39] {
  puts "probe: tile $key $count"
}

# Draw the routing congestion and the cell density
if {![info exists ::env(PROBE_IMAGES)] || $::env(PROBE_IMAGES)} {
  foreach {map name} {{Heat Maps/Routing Congestion} congestion {Heat Maps/Placement Density} density} {
    save_image -width $::env(PLACE_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {{Nets/Signal} false} -display_option {{Instances/Physical/*} false} \
      -display_option [list $map true] -display_option {{Misc/Scale bar} true} $build/probe_${label}_$name.png
    puts "probe: wrote $build/probe_${label}_$name.png"
  }
}
