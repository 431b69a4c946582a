# Power grid
source flow/common.tcl

open_stage floorplan
set block [ord::get_db_block]

# Insert well taps
# Rows are cut around every macro by its halo first.
tapcell -distance $::env(PDN_TAP_DISTANCE) -tapcell_master $::env(PDN_TAP_CELL) \
  -halo_width_x $::env(FLOOR_HALO_X) -halo_width_y $::env(FLOOR_HALO_Y)

# Connect supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# Build the core grid
# met1 rails under met4 straps running north-south and met5 straps running
# east-west. Straps reach the die edge, where the supply enters.
define_pdn_grid -name core -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_M4_WIDTH) \
  -pitch $::env(PDN_M4_PITCH) -offset $::env(PDN_M4_OFFSET) -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_M5_WIDTH) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs
# met5 straps cross each SRAM and drop onto its met4 supply stripes.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# List the feed points
# Each strap end at the die edge is a feed point for the sign-off drop
# analysis, given as layer and position on the strap's centre line.
set die [$block getDieArea]
set inset [units 1.0]
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net_name {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "met4"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] <= [$die yMin]} {
          lappend points [list met4 [microns $x] [microns [expr {[$die yMin] + $inset}]]]
        }
        if {[$box yMax] >= [$die yMax]} {
          lappend points [list met4 [microns $x] [microns [expr {[$die yMax] - $inset}]]]
        }
      } elseif {$layer eq "met5"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die xMin]} {
          lappend points [list met5 [microns [expr {[$die xMin] + $inset}]] [microns $y]]
        }
        if {[$box xMax] >= [$die xMax]} {
          lappend points [list met5 [microns [expr {[$die xMax] - $inset}]] [microns $y]]
        }
      }
    }
  }
  set items [lmap point $points {format {["%s", %.3f, %.3f]} {*}$point}]
  puts $sources "sources.$net_name = \[\n  [join $items ",\n  "]\n\]"
  puts "pdn: $net_name fed at [llength $points] strap ends"
  if {[llength $points] == 0} {
    error "pdn: no strap of $net_name reaches the die edge"
  }
}
close $sources

# Check the grid
check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn
