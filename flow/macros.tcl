# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

set large sky130_sram_2kbyte_1rw1r_32x512_8
set small sky130_sram_1kbyte_1rw1r_32x256_8
set edge $::env(FLOOR_EDGE_CHANNEL)
set gap $::env(FLOOR_MACRO_GAP)
set step $::env(FLOOR_SRAM_STEP)
set lift $::env(FLOOR_SRAM_LIFT)

# Find one SRAM by wrapper instance and master
proc find_macro {wrapper master} {
  set found {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|/)$wrapper/u_ram\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: expected one $master under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Snap a core x position to the site grid
proc snap_x {x} {
  global core_x0
  return [expr {$core_x0 + round(($x - $core_x0) / 0.46) * 0.46}]
}

# Place one SRAM by its lower-left corner
proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [units $x] [units $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-28s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Find the nine SRAMs
set coef {}
foreach index {0 1 2 3} {
  lappend coef [find_macro u_coef_bank$index $large]
}
set modem_low [find_macro u_modem_low $large]
set modem_high [find_macro u_modem_high $large]
set map_ram [find_macro u_map_ram $small]
set report_ram0 [find_macro u_report_ram0 $small]
set report_ram1 [find_macro u_report_ram1 $small]
if {[llength [block_instances]] != 9} {
  error "macros: expected nine SRAMs, found [llength [block_instances]]"
}

set large_width [microns [[$modem_low getMaster] getWidth]]
set large_height [microns [[$modem_low getMaster] getHeight]]
set small_width [microns [[$map_ram getMaster] getWidth]]
set small_height [microns [[$map_ram getMaster] getHeight]]

# Find the south row height
# Port 1 faces the south edge across the edge channel. The top edge is lifted
# to the next step position above that.
set south_top [expr {ceil(($core_y0 + $edge + $large_height - $lift) / $step) * $step + $lift}]
set south_y [expr {$south_top - $large_height}]

# Find the north row height
# Port 1 faces the north edge across at least the edge channel.
set north_top [expr {floor(($core_y1 - $edge - $lift) / $step) * $step + $lift}]

# Place the coefficient banks
# Mirrored, so that port 0 faces the lanes above. Lane 0 takes the two banks
# west of the centre, lane 1 the two east of it.
set half_centre [expr {$::env(FLOOR_CENTRE_GAP) / 2.0}]
set lane_gap $::env(FLOOR_LANE_GAP)
set x1 [snap_x [expr {$centre_x - $half_centre - $large_width}]]
set x0 [snap_x [expr {$x1 - $lane_gap - $large_width}]]
set x2 [snap_x [expr {$centre_x + $half_centre}]]
set x3 [snap_x [expr {$x2 + $large_width + $lane_gap}]]
foreach inst $coef x [list $x0 $x1 $x2 $x3] {
  place_sram $inst $x $south_y MX
}

# Place the burst map and report SRAMs at the west end
# With FLOOR_REPORT_SOUTH, the report SRAMs stand in the south row west of
# lane 0's banks, mirrored like them so that port 1 faces the south edge, and
# the map SRAM stands alone in the north-west corner. In the north row they
# narrowed the band between the rows above coef_bank0 to 223 um, through
# which every net between the west end and the rest of the block ran.
set x [snap_x [expr {$core_x0 + $edge}]]
if {$::env(FLOOR_REPORT_SOUTH)} {
  place_sram $map_ram $x [expr {$north_top - $small_height}] R0
  set small_south_y [expr {$south_top - $small_height}]
  set x [snap_x [expr {$x0 - $gap - $small_width}]]
  place_sram $report_ram1 $x $small_south_y MX
  set x [snap_x [expr {$x - $gap - $small_width}]]
  place_sram $report_ram0 $x $small_south_y MX
} else {
  foreach inst [list $map_ram $report_ram0 $report_ram1] {
    place_sram $inst $x [expr {$north_top - $small_height}] R0
    set x [snap_x [expr {$x + $small_width + $gap}]]
  }
}

# Place the modem table at the east end
set x [snap_x [expr {$core_x1 - $edge - $large_width}]]
place_sram $modem_high $x [expr {$north_top - $large_height}] R0
set x [snap_x [expr {$x - $gap - $large_width}]]
place_sram $modem_low $x [expr {$north_top - $large_height}] R0

# Block the channels between neighbouring SRAMs
# Soft blockages keep global placement out of the channels, so their mouths
# stay free for routing, while buffers and pin drivers may still go there.
proc block_between {west east} {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$west_box xMax] $y0 [$east_box xMin] $y1]
  $blockage setSoft
  puts [format "macros: soft blockage %.2f um wide between %s and %s" \
    [microns [expr {[$east_box xMin] - [$west_box xMax]}]] [$west getName] [$east getName]]
}
block_between [lindex $coef 0] [lindex $coef 1]
block_between [lindex $coef 1] [lindex $coef 2]
block_between [lindex $coef 2] [lindex $coef 3]
if {$::env(FLOOR_REPORT_SOUTH)} {
  block_between $report_ram0 $report_ram1
  block_between $report_ram1 [lindex $coef 0]
} else {
  block_between $map_ram $report_ram0
  block_between $report_ram0 $report_ram1
}
block_between $modem_low $modem_high
