# Floorplan
source flow/common.tcl

read_views
read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]

# Sum cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the outline
# The die is FLOOR_ASPECT times as wide as it is high, and the core holds the
# cells and macros at FLOOR_UTILIZATION percent. Core sides are whole sites and
# whole rows.
set site_width 0.46
set row_height 2.72
set margin_x $::env(FLOOR_MARGIN_X)
set margin_y $::env(FLOOR_MARGIN_Y)
set aspect $::env(FLOOR_ASPECT)
if {[llength $::env(FLOOR_DIE)] == 2} {
  lassign $::env(FLOOR_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  puts "floorplan: outline frozen at $die_width x $die_height um"
} else {
  set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(FLOOR_UTILIZATION)}]
  set b [expr {-(2.0 * $margin_x + 2.0 * $aspect * $margin_y)}]
  set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
  set core_width [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $utilization]
puts [format "floorplan: to freeze the outline set FLOOR_DIE = %.2f %.2f" $die_width $die_height]

# Create rows and tracks
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_tracks

# Place macros, then the pins that lie between them
source flow/macros.tcl
source flow/pins.tcl

# Record the outline
set channel [open $build/reports/outline.txt w]
puts $channel [format "die_width_um %.2f" $die_width]
puts $channel [format "die_height_um %.2f" $die_height]
puts $channel [format "core_width_um %.2f" $core_width]
puts $channel [format "core_height_um %.2f" $core_height]
puts $channel [format "cell_area_um2 %.0f" $cell_area]
puts $channel [format "macro_area_um2 %.0f" $macro_area]
puts $channel [format "utilization_pct %.2f" $utilization]
close $channel

save_stage floorplan
