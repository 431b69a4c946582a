# Global placement
source flow/common.tcl

open_stage scan
read_timing
set_cell_rules

# Place for timing at the slow corner
set options [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
global_placement {*}$options

# Move the timestamp unit beside its port
# clk_ts, ts_sync and rst_ts_n enter on the east edge, but the placer pulls
# the unit west towards its readers, and the clk_ts tree would then cross the
# whole die. The unit keeps its placed arrangement and is shifted, and shrunk
# where needed, into a square at the east core edge beside the port. A fence
# cannot serve here, since the placer charges every tap on the die to a
# region's fixed area.
set block [ord::get_db_block]
set core [$block getCoreArea]
set size [units $::env(PLACE_TS_SQUARE)]
set port [[$block findBTerm clk_ts] getBBox]
set top [expr {[$port yMin] + $size / 2}]
foreach inst [block_instances] {
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax] - $size && [$box yMin] > [$port yMin]} {
    set top [expr {min($top, [$box yMin] - [units $::env(FLOOR_HALO_Y)] - [units 10])}]
  }
}
set moved {}
foreach inst [$block getInsts] {
  foreach unit $::env(PLACE_TS_UNITS) {
    if {[string match $unit/* [$inst getName]]} {
      lappend moved $inst
    }
  }
}
set xs {}
set ys {}
foreach inst $moved {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set left [tcl::mathfunc::min {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set width [expr {[tcl::mathfunc::max {*}$xs] - $left + [units 10]}]
set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + [units 3]}]
set scale [expr {min(1.0, double($size) / $width, double($size) / $height)}]
set target_left [expr {[$core xMax] - [units $::env(PLACE_TS_EDGE)] - round($width * $scale)}]
set target_bottom [expr {min($top - round($height * $scale), [$port yMin] - round($height * $scale / 2))}]
foreach inst $moved {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$target_left + round(($x - $left) * $scale)}] \
    [expr {$target_bottom + round(($y - $bottom) * $scale)}]
}
puts [format "place: moved %d timestamp cells from x %.0f um to x %.0f um, scale %.2f" \
  [llength $moved] [microns $left] [microns $target_left] $scale]

# Spread tie cells to their loads
# Every tie output gets its own conb_1 beside its load, which avoids long
# constant nets across the lanes.
repair_tie_fanout -separation 5 $::env(SYNTH_TIE)/HI
repair_tie_fanout -separation 5 $::env(SYNTH_TIE)/LO

# Stitch the chains by location
source flow/scan_stitch.tcl

save_stage global_place
