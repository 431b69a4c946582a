# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set tech [ord::get_db_tech]
set layer_ns [$tech findLayer $::env(FLOOR_PIN_LAYER_NS)]
set layer_we [$tech findLayer $::env(FLOOR_PIN_LAYER_WE)]

# Pin pitch in micrometres on a layer
proc pin_pitch {layer tracks} {
  return [expr {$tracks * [microns [$layer getPitch]]}]
}

# Snap a coordinate to the layer's track grid
proc snap_track {layer value} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set origin [microns [lindex [$grid getGridPatternX 0] 0]]
  } else {
    set origin [microns [lindex [$grid getGridPatternY 0] 0]]
  }
  set pitch [microns [$layer getPitch]]
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Bits of a bus port, lowest first
proc bus_bits {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$term getName] -> index]} {
      lappend bits [list $index [$term getName]]
    }
  }
  if {[llength $bits] == 0 && [[ord::get_db_block] findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Place a row of pins on one edge, centred on a position
# Pins run west to east on the north and south edges and south to north on
# the west and east edges, at a pitch of whole tracks.
set placed_pins {}
proc place_row {side names centre low high tracks} {
  global layer_ns layer_we die_x1 die_y1 placed_pins
  if {$side in {north south}} {
    set layer $layer_ns
  } else {
    set layer $layer_we
  }
  set pitch [pin_pitch $layer $tracks]
  set span [expr {([llength $names] - 1) * $pitch}]
  set start [expr {$centre - $span / 2.0}]
  if {$start < $low || $start + $span > $high} {
    error [format "pins: %d pins on the %s edge need %.1f um, more than %.1f to %.1f" \
      [llength $names] $side $span $low $high]
  }
  set width [microns [$layer getWidth]]
  foreach name $names {
    set position [snap_track $layer $start]
    switch $side {
      north {set location [list $position $die_y1]; set size [list $width 1.0]}
      south {set location [list $position 0]; set size [list $width 1.0]}
      west {set location [list 0 $position]; set size [list 1.0 $width]}
      east {set location [list $die_x1 $position]; set size [list 1.0 $width]}
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    lappend placed_pins $name
    set start [expr {$start + $pitch}]
  }
  puts [format "pins: %3d on the %s edge from %.2f to %.2f um" [llength $names] $side \
    [expr {$centre - $span / 2.0}] [expr {$centre + $span / 2.0}]]
}

set tracks_ns $::env(FLOOR_PIN_TRACKS_NS)
set tracks_we $::env(FLOOR_PIN_TRACKS_WE)

# Place the FFT port over the centre of the north edge
# clk_smp and its reset sit in the middle of the bus.
set names [concat [bus_bits fft_i] [list fft_valid clk_smp rst_smp_n] [bus_bits fft_index] [bus_bits fft_q]]
place_row north $names $centre_x $core_x0 $core_x1 $tracks_ns

# Place each demapper lane between its two banks
set lanes [llength [bus_bits dm_valid]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west_box [[lindex $coef [expr {2 * $lane}]] getBBox]
  set east_box [[lindex $coef [expr {2 * $lane + 1}]] getBBox]
  set low [microns [$west_box xMax]]
  set high [microns [$east_box xMin]]
  set names [list dm_valid\[$lane\]]
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend names dm_data\[[expr {48 * $lane + $bit}]\]
  }
  lappend names dm_ready\[$lane\]
  place_row south $names [expr {($low + $high) / 2.0}] $low $high $tracks_ns
}

# Place clocks and resets of clk_core and clk_fab at the south centre
# Wider spacing keeps the two clock inputs apart.
set low [microns [[[lindex $coef 1] getBBox] xMax]]
set high [microns [[[lindex $coef 2] getBBox] xMin]]
place_row south {rst_core_n clk_core clk_fab rst_fab_n} $centre_x $low $high [expr {4 * $tracks_ns}]

# Place the timestamp port on the east edge
place_row east {rst_ts_n clk_ts ts_sync} [expr {($core_y0 + $core_y1) / 2.0}] $core_y0 $core_y1 [expr {4 * $tracks_we}]

# Place scan, AHB and MAP ports on the west edge
# They share the stretch below the burst map SRAM. Each chain's scan_in and
# scan_out sit together, nearest the south, and the MAP stream nearest its SRAM.
set names {}
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  lappend names $scan_in $scan_out
}
lappend names scan_en test_mode
foreach port {ahb_hsel ahb_hwrite ahb_hready ahb_htrans ahb_hsize ahb_haddr ahb_hwdata \
    ahb_hreadyout ahb_hresp ahb_irq ahb_hrdata map_ready map_valid map_data} {
  set names [concat $names [bus_bits $port]]
}
set low [expr {$core_y0 + $::env(FLOOR_EDGE_CHANNEL)}]
set high [expr {[microns [[$map_ram getBBox] yMin]] - $::env(FLOOR_HALO_Y)}]
place_row west $names [expr {($low + $high) / 2.0}] $low $high $tracks_we

# Check that every port has a place
set missing {}
foreach term [$block getBTerms] {
  if {[$term getName] ni $placed_pins && [[$term getNet] getSigType] ni {POWER GROUND}} {
    lappend missing [$term getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: no edge for [join $missing {, }]"
}
puts "pins: [llength $placed_pins] placed"
