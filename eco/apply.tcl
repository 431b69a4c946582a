# Functional ECO on the signed-off database
source flow/common.tcl
package require json

set eco_build $::env(PATCH_BUILD)
file mkdir $eco_build/reports $eco_build/logs

read_views corners
read_db $build/final.odb
puts "eco: opened release 1.1's final.odb"
set_thread_count $::env(ROUTE_THREADS)
read_built_timing
set_cell_rules
set_routing_layers -signal $::env(GRT_MIN_LAYER)-$::env(GRT_MAX_LAYER) \
  -clock $::env(GRT_CLOCK_MIN_LAYER)-$::env(GRT_MAX_LAYER)

set block [ord::get_db_block]
set odb [ord::get_db]

set file [open $eco_build/eco_cones.json]
set cones [json::json2dict [read $file]]
close $file
puts "eco: [llength [dict get $cones registers]] changed registers, [llength [dict get $cones cells]] cone cells"

# Layout names escape the brackets of a register's name
proc layout_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_instance {name} {
  set inst [$::block findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc is_filler {inst} {
  return [string match "FILLER_*" [$inst getName]]
}

# Note every cell's place and master
set before {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Take the fill out and open an incremental global route
remove_fillers
global_route -start_incremental

set new_cells {}
set new_nets {}
set touched {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc new_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  set net [odb::dbNet_create $::block [layout_name $name]]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  dict set ::new_nets $name $net
  return $net
}

proc new_cell {name master_name} {
  set master [$::odb findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master [layout_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend ::new_cells $inst
  return $inst
}

# Net of a cone input: a new net, a pin of the layout, a port or a tie
proc signal_net {reference} {
  if {[dict exists $reference net]} {
    return [new_net [dict get $reference net]]
  }
  if {[dict exists $reference port]} {
    set bterm [$::block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL"} {
      error "eco: no port [dict get $reference port]"
    }
    return [$bterm getNet]
  }
  if {[dict exists $reference const]} {
    return [tie_net [dict get $reference const]]
  }

  # A gate outside the changed units may have been rebuffered away, but
  # its net keeps one of the synthesized names
  set name [dict get $reference inst]
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    foreach wire [dict get $reference wires] {
      foreach candidate [list [layout_name $wire] $wire] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
          puts "eco: $name is gone, its net $candidate serves"
          return $net
        }
      }
    }
    error "eco: no instance $name and no net [dict get $reference wires] in the layout"
  }
  set iterm [$inst findITerm [dict get $reference pin]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "${name}_[dict get $reference pin]"]
    $iterm connect $net
  }
  return $net
}

proc tie_net {value} {
  if {![info exists ::tie_cell]} {
    set ::tie_cell [new_cell eco_tie $::env(SYNTH_TIE)]
    [$::tie_cell findITerm HI] connect [new_net eco_tie_high]
    [$::tie_cell findITerm LO] connect [new_net eco_tie_low]
  }
  return [new_net [expr {$value ? "eco_tie_high" : "eco_tie_low"}]]
}

# Chain order from the scan list of release 1.1
# Each entry: chain, position, the flop or lockup latch, and the pin that
# takes the chain from the one before.
set chain_lines {}
set file [open $build/scan_chains.txt]
foreach line [split [string trimright [read $file] \n] \n] {
  lappend chain_lines $line
}
close $file

proc chain_successor {name} {
  set listed [plain_name $name]
  set found 0
  foreach line $::chain_lines {
    if {[string match "chain *" $line]} {
      if {$found} {
        break
      }
      set out [lindex $line 7]
      continue
    }
    set entry [lindex $line 0]
    if {$entry eq "lockup"} {
      set entry [lindex $line 1]
      set pin D
    } else {
      set pin SCD
    }
    if {$found} {
      return [list [find_instance $entry] $pin]
    }
    if {$entry eq $listed} {
      set found 1
    }
  }
  if {!$found} {
    error "eco: $name is on no chain"
  }
  lassign [split $out /] inst pin
  return [list [find_instance $inst] $pin]
}

# Neighbour of a new register on its chain
# The register of the same bus with the next lower bit
proc chain_neighbour {name} {
  if {[regexp {^(.*)\[(\d+)\]_reg$} $name -> bus bit]} {
    for {set lower [expr {$bit - 1}]} {$lower >= 0} {incr lower -1} {
      set inst [find_instance "$bus\[$lower\]_reg"]
      if {$inst ne "NULL"} {
        return $inst
      }
    }
  }
  error "eco: no neighbour found for $name"
}

# Add the new registers, stitched into the chain after their neighbour
set stitched {}
foreach register [dict get $cones registers] {
  if {![dict get $register new]} {
    continue
  }
  set name [dict get $register name]
  set neighbour [chain_neighbour $name]
  set master [string map {__df __sdf} [dict get $register type]]
  set inst [new_cell $name $master]
  lassign [chain_successor [$neighbour getName]] successor pin
  set successor_iterm [$successor findITerm $pin]
  set chain_net [$successor_iterm getNet]
  set q_net [new_net [regsub {_reg$} $name ""]]
  $successor_iterm disconnect
  $successor_iterm connect $q_net
  [$inst findITerm Q] connect $q_net
  [$inst findITerm SCD] connect $chain_net
  foreach shared {CLK SCE} {
    [$inst findITerm $shared] connect [[$neighbour findITerm $shared] getNet]
  }
  touch $chain_net
  lappend stitched [list [$inst getName] [$neighbour getName] [$successor getName]]
  puts "eco: new register [$inst getName] ($master) after [$neighbour getName], before [$successor getName]/$pin"
}

# Copy the cones
# An input from outside the cones is connected only once the new cells have
# their places, to the nearest copy of its signal. The incremental global
# route marks every net that gains or loses a pin, and routes it again.
set boundary {}
foreach cell [dict get $cones cells] {
  set inst [new_cell [dict get $cell name] [dict get $cell type]]
  dict for {pin reference} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [dict get $cell type] has no pin $pin"
    }
    set net [signal_net $reference]
    if {[dict exists $reference inst] || [dict exists $reference port]} {
      lappend boundary [list $iterm $net]
    } else {
      $iterm connect $net
    }
  }
}

# Connect the changed registers to their new cones
set old_nets {}
foreach register [dict get $cones registers] {
  set inst [find_instance [dict get $register name]]
  dict for {pin reference} [dict get $register pins] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend old_nets $old
      touch $old
    }
    set net [signal_net $reference]
    if {[dict exists $reference inst] || [dict exists $reference port]} {
      lappend boundary [list $iterm $net]
    } else {
      $iterm connect $net
    }
  }
}

# Place the new cells among the pins they connect
# The layout carries many signals through buffer trees. Each input from
# outside the cones takes the copy of its signal with a pin nearest to the
# new cell, as the gate it replaces did. Each cell goes to the mean of its
# neighbours' pins, and a few passes let the cells of a chain settle.
proc signal_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
        lappend copies $output
        lappend queue $output
      }
    }
  }
  return $copies
}

proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::spot([$inst getName])]} {
    return $::spot([$inst getName])
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

# Nearest placed pin of a net to a point, and its distance
proc nearest_pin {net x y} {
  set best {}
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $::new_cells [$iterm getInst]] >= 0} {
      continue
    }
    set place [pin_location $iterm]
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

set copies {}
set chosen {}
foreach entry $boundary {
  lassign $entry iterm net
  if {![dict exists $copies [$net getName]]} {
    dict set copies [$net getName] [signal_copies $net]
  }
  dict set chosen $iterm $net
  dict set root_of $iterm $net
}
foreach inst $new_cells {
  set spot([$inst getName]) {}
}
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set here $spot([$inst getName])
    foreach iterm [$inst getITerms] {
      if {[dict exists $chosen $iterm]} {
        # Take the nearest copy of an outside signal
        set root [dict get $root_of $iterm]
        set place {}
        if {$here eq ""} {
          set place [signal_driver $root]
        } else {
          set best_distance 1e18
          foreach copy [dict get $copies [$root getName]] {
            lassign [nearest_pin $copy {*}$here] near distance
            if {$near ne "" && $distance < $best_distance} {
              set best_distance $distance
              set place $near
              dict set chosen $iterm $copy
            }
          }
        }
        if {[llength $place] == 2} {
          set sum_x [expr {$sum_x + [lindex $place 0]}]
          set sum_y [expr {$sum_y + [lindex $place 1]}]
          incr count
        }
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set place [pin_location $other]
        if {[llength $place] == 2} {
          set sum_x [expr {$sum_x + [lindex $place 0]}]
          set sum_y [expr {$sum_y + [lindex $place 1]}]
          incr count
        }
      }
    }
    if {$count > 0} {
      set spot([$inst getName]) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
set copied_inputs 0
foreach entry $boundary {
  lassign $entry iterm root
  set net [dict get $chosen $iterm]
  $iterm connect $net
  if {$net ne $root} {
    incr copied_inputs
  }
}
puts "eco: [llength $boundary] inputs from outside the cones, $copied_inputs of them on a buffered copy of their signal"
foreach inst $new_cells {
  lassign $spot([$inst getName]) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Sweep the gates that drive nothing now
# A net whose only loads are antenna diodes drives nothing either. Registers,
# macros and the physical cells stay.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(GRT_DIODE)} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  return [expr {[lsearch -exact $::new_cells $inst] < 0}]
}

set removed {}
set worklist $old_nets
while {[llength $worklist] > 0} {
  set net [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  if {[catch {$net getName}] || [net_loads $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && ![sweepable $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(GRT_DIODE)} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
        lappend worklist $input
        touch $input
      }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells swept: [lmap entry $removed {lindex $entry 0}]"

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $::env(SYNTH_TIE) -left $::env(PLACE_TIE_PADDING) -right $::env(PLACE_TIE_PADDING)
detailed_placement

# Repair slew and capacitance on the new cells' nets alone
# Every other cell and net is held, so that the repair sizes the new gates and
# buffers their nets, on wires estimated from the placement, inside the base
# timing ECO's margins.
set free_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set free_nets [$net getName] 1
    }
  }
}
# The loads on those nets stay free too, so that the repair can put them behind
# a buffer, but their own nets are held, so none of them is resized.
set free_cells {}
foreach inst $new_cells {
  dict set free_cells [$inst getName] 1
}
dict for {name unused} $free_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set free_cells [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Legalize again with the repair's buffers
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0 && ![is_filler $inst]} {
    lappend new_cells $inst
    puts "eco: repair added [$inst getName] [[$inst getMaster] getName]"
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that no other cell moved
# The repair may size a driver of a new cell's input where it fits in place.
set moved 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] x y master
  if {[list $x $y] ne [$inst getLocation]} {
    puts "eco: error: $name moved"
    incr moved
  } elseif {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
    puts "eco: $name resized in place from $master to [[$inst getMaster] getName]"
  }
}
if {$moved > 0} {
  error "eco: $moved cells of release 1.1 moved"
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# Route the touched nets again
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
  -congestion_report_file $eco_build/reports/eco_congestion.rpt
set route_options [list -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
  -output_drc $eco_build/reports/eco_drc.rpt]
detailed_route {*}$route_options

# Repair antennas on the rerouted nets
for {set round 1} {$round <= $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  puts "eco: antenna repair round $round"
  repair_antennas $::env(GRT_DIODE) -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  detailed_route {*}$route_options
}
check_antennas -report_file $eco_build/reports/eco_antennas.txt

# Restore setup on paths that rerouted neighbours slowed
# Besides the touched nets, the detailed router routes again the neighbours
# that it rips up, and their new coupling moves the delay of paths that pass
# by. On the first ECO of release 1.2 the AHB's new taps on ingress_latency and
# the classifier nets around them took 10 ps from the timestamp-to-stamp path,
# which release 1.1 met by 1.3 ps. The routed block is extracted as sign-off
# extracts it, and gates on paths below PATCH_SETUP_MARGIN are sized up in
# place. A larger cell that would overlap a neighbour is put back, since no
# cell of release 1.1 may move.
proc extract_corners {database} {
  foreach corner {slow fast} rc {max min} {
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$::eco_build/route_$rc.spef EXTRACT_RC=$rc \
      openroad -no_init -no_splash -exit -threads $::env(ROUTE_THREADS) flow/extract.tcl \
      > $::eco_build/logs/extract_route_$rc.log 2>@1
    read_spef -corner $corner $::eco_build/route_$rc.spef
  }
}

proc overlaps {inst} {
  set box [$inst getBBox]
  foreach other [$::block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]
        && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

write_db $eco_build/route.odb
extract_corners $eco_build/route.odb
report_worst_slack -max -digits 4
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
set sized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: the setup repair added $name"
  }
  set old [dict get $masters $name]
  if {$old eq [[$inst getMaster] getName]} {
    continue
  }
  if {[overlaps $inst]} {
    $inst swapMaster [$odb findMaster $old]
    puts "eco: $name stays $old, a larger cell would overlap a neighbour"
    continue
  }
  puts "eco: $name sized from $old to [[$inst getMaster] getName] for setup"
  lappend sized $inst
  if {[dict exists $before $name]} {
    lappend resized $name
  }
}
set resized_nets 0
foreach inst $sized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      touch $net
      incr resized_nets
    }
  }
}
puts "eco: [llength $sized] cells sized for setup, $resized_nets nets to route again"

# Let the placer see the larger cells, with every cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
if {[llength $sized] > 0} {
  detailed_route {*}$route_options
  for {set round 1} {$round <= $::env(ROUTE_ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
    puts "eco: antenna repair round $round after sizing"
    repair_antennas $::env(GRT_DIODE) -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
    detailed_route {*}$route_options
  }
}
check_antennas -report_file $eco_build/reports/eco_antennas.txt
file delete $eco_build/route.odb

# Fill the rows and connect the supplies
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose
global_connect

# Write the chain list with the new registers
# Each new register follows its neighbour, and its chain grows by one.
foreach entry $stitched {
  lassign $entry name neighbour successor
  set header -1
  set position -1
  for {set index 0} {$index < [llength $chain_lines]} {incr index} {
    set line [lindex $chain_lines $index]
    if {[string match "chain *" $line]} {
      set header $index
    } elseif {[lindex $line 0] eq [plain_name $neighbour]} {
      set position $index
      break
    }
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set clock [lindex [lindex $chain_lines $position] 1]
  set line [format "  %s %s %.1f %.1f" $name $clock [microns $x] [microns $y]]
  set chain_lines [linsert $chain_lines [expr {$position + 1}] $line]
  set heading [lindex $chain_lines $header]
  set chain_lines [lreplace $chain_lines $header $header [lreplace $heading 5 5 [expr {[lindex $heading 5] + 1}]]]
  puts "eco: chain list: $name after $neighbour, [lindex $heading 0] [lindex $heading 1] now [expr {[lindex $heading 5] + 1}] long"
}
set file [open $eco_build/scan_chains.txt w]
puts $file [join $chain_lines \n]
close $file

# Count the change
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_filler $inst] && ![dict exists $before $name] && ![dict exists $new_names $name]} {
    incr diodes
  }
}
puts "eco: [llength $new_cells] cells added from the cones, the registers and the repair, $diodes antenna diodes added,\
  [llength $removed] cells swept, [llength $resized] resized, $rerouted nets routed again"

# Write the database and the hand-off files
set build $eco_build
save_stage final
write_def $eco_build/final.def
write_verilog $eco_build/final.v
write_verilog -include_pwr_gnd $eco_build/final_power.v
write_sdc $eco_build/final.sdc
write_abstract_lef -bloat_occupied_layers $eco_build/final.lef

# Time the changed endpoints on the extracted wires
# Each RC corner is extracted in a session of its own, max at the slow corner
# and min at the fast one, as sign-off pairs them.
foreach corner {slow fast} rc {max min} {
  exec env EXTRACT_DB=$eco_build/final.odb EXTRACT_SPEF=$eco_build/final_$rc.spef EXTRACT_RC=$rc \
    openroad -no_init -no_splash -exit -threads $::env(ROUTE_THREADS) flow/extract.tcl \
    > $eco_build/logs/extract_final_$rc.log 2>@1
  read_spef -corner $corner $eco_build/final_$rc.spef
}
set endpoints {}
foreach register [dict get $cones registers] {
  lappend endpoints [get_pins [layout_name [dict get $register name]]/D]
}
foreach entry $stitched {
  lassign $entry name neighbour successor
  lappend endpoints [get_pins $name/SCD]
}
set file [open $eco_build/reports/eco_timing.txt w]
foreach pin $endpoints {
  set line "[get_full_name $pin] setup [get_property $pin slack_max] hold [get_property $pin slack_min]"
  puts "eco: $line, worst of the slow and fast corners (ns)"
  puts $file $line
}
close $file
sta::redirect_file_begin $eco_build/reports/eco_irq_paths.txt
report_checks -to [lindex $endpoints 1] -path_delay min_max -format full_clock_expanded
sta::redirect_file_end
report_worst_slack -max
report_worst_slack -min

# Draw the whole block
# eco/picture.tcl draws the changed area.
save_image -width $::env(PLACE_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} -display_option {{Misc/Scale bar} true} $eco_build/final.png
