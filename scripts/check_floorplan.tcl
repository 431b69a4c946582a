# Floorplan and scan check

set build $::env(BUILD_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$build/place.odb"}]
set failures 0

# Report one result
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / 1000.0}]
}

# Utilization and outline at the floorplan
set floorplan $build/floorplan.odb
if {![file exists $floorplan] || ![file exists $placed]} {
  puts "FAIL $floorplan or $placed is missing"
  exit 1
}
puts "check: floorplan from $floorplan"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {[llength $::env(FLOOR_DIE)] == 2} {
  lassign $::env(FLOOR_DIE) width height
  result [expr {abs([um [$die dx]] - $width) < 0.01 && abs([um [$die dy]] - $height) < 0.01}] \
    [format "die %.2f x %.2f um is the frozen outline" [um [$die dx]] [um [$die dy]]]
  puts [format "note utilization %.2f%% on the frozen outline" $utilization]
} else {
  result [expr {abs($utilization - $::env(FLOOR_UTILIZATION)) <= $::env(CHECK_UTIL_TOLERANCE)}] \
    [format "utilization %.2f%% within %s of %s%%" $utilization $::env(CHECK_UTIL_TOLERANCE) $::env(FLOOR_UTILIZATION)]
}
result [expr {abs($aspect / $::env(FLOOR_ASPECT) - 1.0) < 0.01}] [format "die aspect %.3f:1, long edge east-west" $aspect]

# Open the placed database
puts "check: placement from $placed"
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set centre_x [expr {$die_x1 / 2.0}]
set middle_y [expr {$die_y1 / 2.0}]

# Find the macros
set expected {
  u_coef_bank0 sky130_sram_2kbyte_1rw1r_32x512_8 MX
  u_coef_bank1 sky130_sram_2kbyte_1rw1r_32x512_8 MX
  u_coef_bank2 sky130_sram_2kbyte_1rw1r_32x512_8 MX
  u_coef_bank3 sky130_sram_2kbyte_1rw1r_32x512_8 MX
  u_modem_low sky130_sram_2kbyte_1rw1r_32x512_8 R0
  u_modem_high sky130_sram_2kbyte_1rw1r_32x512_8 R0
  u_map_ram sky130_sram_1kbyte_1rw1r_32x256_8 R0
}
set report_orient [expr {$::env(FLOOR_REPORT_SOUTH) ? "MX" : "R0"}]
lappend expected u_report_ram0 sky130_sram_1kbyte_1rw1r_32x256_8 $report_orient
lappend expected u_report_ram1 sky130_sram_1kbyte_1rw1r_32x256_8 $report_orient
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 9}] "[llength $macros] macros, 9 expected"
set box_of [dict create]
foreach {wrapper master orient} $expected {
  set inst [$block findInst $wrapper/u_ram]
  if {$inst eq "NULL"} {
    result 0 "$wrapper/u_ram is present"
    continue
  }
  set box [$inst getBBox]
  dict set box_of $wrapper [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  result [expr {[[$inst getMaster] getName] eq $master}] "$wrapper/u_ram is $master"
  result [expr {[$inst getOrient] eq $orient}] "$wrapper/u_ram orientation [$inst getOrient], $orient expected"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$wrapper/u_ram is fixed ([$inst getPlacementStatus])"
  set x [$box xMin]
  set y [$box yMin]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set site_step [expr {round(0.46 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  result [expr {$x % $grid == 0 && $y % $grid == 0 && ($x - [$core xMin]) % $site_step == 0}] \
    "$wrapper/u_ram at ([um $x], [um $y]) is on the manufacturing and site grid"
  set top [um [$box yMax]]
  set offset [expr {fmod($top - $::env(FLOOR_SRAM_LIFT), $::env(FLOOR_SRAM_STEP))}]
  result [expr {$offset < 0.01 || $::env(FLOOR_SRAM_STEP) - $offset < 0.01}] \
    [format "%s top edge %.2f um is %s um above a multiple of %s um" $wrapper $top $::env(FLOOR_SRAM_LIFT) $::env(FLOOR_SRAM_STEP)]
}
if {[dict size $box_of] != 9} {
  puts "check: [expr {$failures}] failures"
  exit 1
}

# Check rows and order
proc left {name} {lindex [dict get $::box_of $name] 0}
proc bottom {name} {lindex [dict get $::box_of $name] 1}
proc right {name} {lindex [dict get $::box_of $name] 2}
proc top {name} {lindex [dict get $::box_of $name] 3}
# The report SRAMs stand in the south row west of lane 0's banks, or in the
# north row beside the burst map SRAM (FLOOR_REPORT_SOUTH)
set report_south $::env(FLOOR_REPORT_SOUTH)
set south_row {u_coef_bank0 u_coef_bank1 u_coef_bank2 u_coef_bank3}
set north_row {u_map_ram u_modem_low u_modem_high}
if {$report_south} {
  lappend south_row u_report_ram0 u_report_ram1
} else {
  lappend north_row u_report_ram0 u_report_ram1
}
foreach name $south_row {
  result [expr {[top $name] < $middle_y}] "$name is in the south row"
}
foreach name $north_row {
  result [expr {[bottom $name] > $middle_y}] "$name is in the north row"
}
result [expr {[right u_coef_bank1] < $centre_x && [left u_coef_bank2] > $centre_x}] "lane 0 banks west and lane 1 banks east of the centre"
if {$report_south} {
  result [expr {[right u_map_ram] < $centre_x}] "burst map SRAM at the west end of the north row"
  result [expr {[right u_report_ram0] < [left u_report_ram1] && [right u_report_ram1] < [left u_coef_bank0]}] \
    "report SRAMs west of lane 0's banks in the south row"
  set pairs {u_report_ram0 u_report_ram1 u_report_ram1 u_coef_bank0}
} else {
  result [expr {[right u_map_ram] < [left u_report_ram0] && [right u_report_ram0] < [left u_report_ram1] \
    && [right u_report_ram1] < $centre_x}] "burst map and report SRAMs at the west end of the north row"
  set pairs {u_map_ram u_report_ram0 u_report_ram0 u_report_ram1}
}
result [expr {[left u_modem_low] > $centre_x && [right u_modem_low] < [left u_modem_high]}] "modem table at the east end of the north row"

# Check channels and gaps
set gap $::env(FLOOR_MACRO_GAP)
foreach {west east} [concat $pairs {u_modem_low u_modem_high u_coef_bank0 u_coef_bank1 u_coef_bank2 u_coef_bank3 u_coef_bank1 u_coef_bank2}] {
  set space [expr {[left $east] - [right $west]}]
  result [expr {$space >= $gap - 0.46}] [format "%.2f um between %s and %s, at least %s" $space $west $east $gap]
}
set edge $::env(FLOOR_EDGE_CHANNEL)
foreach name $south_row {
  set space [expr {[bottom $name] - $core_y0}]
  result [expr {$space >= $edge}] [format "%.2f um channel between %s port 1 and the south edge, at least %s" $space $name $edge]
}
foreach name $north_row {
  set space [expr {$core_y1 - [top $name]}]
  result [expr {$space >= $edge}] [format "%.2f um channel between %s port 1 and the north edge, at least %s" $space $name $edge]
}
set west_macro [expr {$report_south ? "u_report_ram0" : "u_map_ram"}]
foreach {name space} [list u_map_ram [expr {[left u_map_ram] - $core_x0}] $west_macro [expr {[left $west_macro] - $core_x0}] \
    u_modem_high [expr {$core_x1 - [right u_modem_high]}]] {
  result [expr {$space >= 14.0}] [format "%.2f um between %s and the core edge leaves tapped rows" $space $name]
}

# Check soft blockages between neighbours
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= 6}] "$soft soft placement blockages between SRAMs, 6 expected"

# Check halos
set halo_x $::env(FLOOR_HALO_X)
set halo_y $::env(FLOOR_HALO_Y)
set intruders {}
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {[$master getName] eq $::env(PDN_TAP_CELL)} {
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
  dict for {name macro_box} $box_of {
    lassign $macro_box mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo_x + 0.001 && $x0 < $mx1 + $halo_x - 0.001 && $y1 > $my0 - $halo_y + 0.001 && $y0 < $my1 + $halo_y - 0.001} {
      lappend intruders [$inst getName]
    }
  }
}
result [expr {[llength $intruders] == 0}] "no cell inside a macro halo of $halo_x by $halo_y um ([llength $intruders] inside)"

# Check that every row has a tap
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
result [expr {$untapped == 0}] "every row has a tap ($untapped without)"

# Check pin sides
proc pin_place {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] >= [[[ord::get_db_block] getDieArea] yMax]} {
        return [list north $x $y $layer]
      } elseif {[$box yMin] <= [[[ord::get_db_block] getDieArea] yMin]} {
        return [list south $x $y $layer]
      } elseif {[$box xMin] <= [[[ord::get_db_block] getDieArea] xMin]} {
        return [list west $x $y $layer]
      } elseif {[$box xMax] >= [[[ord::get_db_block] getDieArea] xMax]} {
        return [list east $x $y $layer]
      }
      return [list inside $x $y $layer]
    }
  }
  return [list none 0 0 none]
}
set centre_span [expr {0.1 * $die_x1}]
set misplaced {}
set counted 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr counted
  lassign [pin_place $term] side x y layer
  if {[regexp {^(fft_|clk_smp$|rst_smp_n$)} $name]} {
    set ok [expr {$side eq "north" && abs($x - $centre_x) <= $centre_span}]
  } elseif {[regexp {^dm_(valid|ready|data)\[([0-9]+)\]$} $name -> kind bit]} {
    set lane [expr {$kind eq "data" ? $bit / 48 : $bit}]
    set ok [expr {$side eq "south" && $x > [right u_coef_bank[expr {2 * $lane}]] && $x < [left u_coef_bank[expr {2 * $lane + 1}]]}]
  } elseif {$name in {clk_core clk_fab rst_core_n rst_fab_n}} {
    set ok [expr {$side eq "south" && $x > [right u_coef_bank1] && $x < [left u_coef_bank2]}]
  } elseif {[regexp {^(map_|ahb_|scan_|test_mode$)} $name]} {
    set ok [expr {$side eq "west"}]
  } elseif {$name in {ts_sync clk_ts rst_ts_n}} {
    set ok [expr {$side eq "east"}]
  } else {
    set ok 0
  }
  if {!$ok || [lsearch -exact {met1 met2 met3 met4 met5} $layer] < 0} {
    lappend misplaced "$name ($side $layer)"
  }
}
result [expr {[llength $misplaced] == 0}] "$counted pins on their edges ([join [lrange $misplaced 0 9] {, }])"

# Check layers
result [expr {$::env(FLOOR_MIN_LAYER) eq "met1" && $::env(FLOOR_MAX_LAYER) eq "met5"}] \
  "signal routing from $::env(FLOOR_MIN_LAYER) to $::env(FLOOR_MAX_LAYER), met1 to met5 expected"
set strap_layers [dict create]
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result 0 "supply net $net_name exists"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) < 10000} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set direction [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
      dict set strap_layers "$layer $direction" 1
    }
  }
}
set layers [lsort [dict keys $strap_layers]]
result [expr {$layers eq {{met1 horizontal} {met4 vertical} {met5 horizontal}}}] \
  "supply grid of met1 rails, met4 straps north-south and met5 straps east-west ([join $layers {, }])"

# Clock port behind a clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set net NULL
    foreach pin {CLK CLK_N A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# Driver instance of a net, seen through buffers
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    if {![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} {
      return [list inst $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none ""]
}

# Trace each chain back from its scan_out port
set chains $::env(SCAN_CHAINS)
set lengths {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set term [$block findBTerm "scan_out\[$chain\]"]
  if {$term eq "NULL"} {
    result 0 "scan_out\[$chain\] exists"
    continue
  }
  lassign [driver_of [$term getNet]] kind gate
  set net NULL
  if {$kind eq "inst" && [regexp {__and2_} [[$gate getMaster] getName]]} {
    foreach pin {A B} other {B A} {
      if {[driver_of [[$gate findITerm $other] getNet]] eq {port test_mode}} {
        set net [[$gate findITerm $pin] getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    result 0 "scan_out\[$chain\] is test_mode AND a chain end"
    continue
  }

  # Walk back to scan_in
  set flops {}
  set latched {}
  set ok 1
  while 1 {
    lassign [driver_of $net] kind inst
    if {$kind eq "port"} {
      set ok [expr {$inst eq "scan_in\[$chain\]"}]
      break
    }
    if {$kind ne "inst"} {
      set ok 0
      break
    }
    set master [[$inst getMaster] getName]
    if {[regexp {__sdf} $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__dlxtn_} $master]} {
      set latched [linsert $latched 0 [llength $flops]]
      set net [[$inst findITerm D] getNet]
    } else {
      set ok 0
      break
    }
  }
  result $ok "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\]"
  if {!$ok || [llength $flops] == 0} {
    continue
  }
  lappend lengths [llength $flops]
  incr stitched [llength $flops]

  # Check domains, lockups and ends
  set roots [lmap inst $flops {clock_root [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]]}]
  set missing 0
  for {set index 1} {$index < [llength $roots]} {incr index} {
    if {[lindex $roots $index] ne [lindex $roots [expr {$index - 1}]]} {
      set after_last [expr {[llength $flops] - $index}]
      if {$after_last ni $latched} {
        incr missing
      }
    }
  }
  result [expr {$missing == 0}] "chain $chain has a lockup latch at every change of clock"
  set first [lindex $flops 0]
  set last [lindex $flops end]
  foreach end [list $first $last] root [list [lindex $roots 0] [lindex $roots end]] which {starts ends} {
    set x [expr {[um [[$end getBBox] xMin]] - $core_x0}]
    result [expr {$root in {clk_core clk_fab} && $x <= $::env(SCAN_WEST_REACH)}] \
      [format "chain %d %s on %s at %.0f um from the west edge" $chain $which $root $x]
  }
  lassign [driver_of [[$last findITerm D] getNet]] kind source
  set synchronizer [expr {$kind eq "port" || [regexp -nocase {sync} [$last getName]]}]
  if {$kind eq "inst" && [regexp {__sdf} [[$source getMaster] getName]]} {
    set source_root [clock_root [$source findITerm [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]]]
    set synchronizer [expr {$synchronizer || $source_root ne [lindex $roots end]}]
  }
  result [expr {!$synchronizer}] "chain $chain does not end on a synchronizer's first stage"
}

# Check count and balance
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {__sdf} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result [expr {[llength $lengths] == $chains}] "[llength $lengths] chains traced, $chains expected"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {$longest - $shortest <= 1}] "chain lengths from $shortest to $longest"
}
result [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops stitched"

puts "check: $failures failures"
exit [expr {$failures > 0}]
