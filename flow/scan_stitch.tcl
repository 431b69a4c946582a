# Scan stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core_x0 [microns [[$block getCoreArea] xMin]]
set chains $::env(SCAN_CHAINS)
set column $::env(SCAN_COLUMN)

# Clock input of a cell on a clock path
proc clock_input {inst} {
  foreach pin {CLK CLK_N A A0 A1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Clock port that a net traces back to
set root_of_net [dict create]
proc clock_root {net} {
  global root_of_net
  set path {}
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $root_of_net [$net getName]]} {
      set root [dict get $root_of_net [$net getName]]
      break
    }
    lappend path [$net getName]
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [clock_input $driver]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  foreach name $path {
    dict set root_of_net $name $root
  }
  return $root
}

# Driver of a net, seen through buffers
proc source_of {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__(buf|clkbuf)_} $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

# Collect the scan flops with their domains
set flops {}
set domain_of [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[clock_input $inst] getNet]]
  if {$root eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend flops [list $inst $x $y]
  dict set domain_of $inst $root
  dict incr counts $root
}
dict for {root count} $counts {
  puts "scan: $count flops on $root"
}

# A register that must not end a chain
# A synchronizer's first stage, or any register fed straight from a port, a
# tie cell or another clock's register, counts as one.
proc poor_end {inst} {
  global domain_of
  if {[regexp -nocase {sync} [$inst getName]]} {
    return 1
  }
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source in {port none}} {
    return 1
  }
  if {[regexp {__conb_} [[$source getMaster] getName]]} {
    return 1
  }
  if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    return 1
  }
  return 0
}

# Order flops in a serpentine of columns
# Columns run west to east (or east to west), alternately upward and downward.
proc serpentine {items west_first} {
  global column
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    lappend keyed [list [expr {int(floor($x / $column))}] $y $item]
  }
  set order [expr {$west_first ? "-increasing" : "-decreasing"}]
  set result {}
  set rank 0
  set current ""
  set group {}
  foreach entry [lsort -integer -index 0 $order [lsort -real -index 1 $keyed]] {
    if {[lindex $entry 0] ne $current} {
      if {$current ne ""} {
        set result [concat $result [expr {$rank % 2 ? [lreverse $group] : $group}]]
        incr rank
      }
      set current [lindex $entry 0]
      set group {}
    }
    lappend group [lindex $entry 2]
  }
  set result [concat $result [expr {$rank % 2 ? [lreverse $group] : $group}]]
  return $result
}

# Split flops into the three kinds of run
set core {}
set fab {}
set inner {}
foreach item [lsort -real -index 2 $flops] {
  set root [dict get $domain_of [lindex $item 0]]
  switch $root {
    clk_core {lappend core $item}
    clk_fab {lappend fab $item}
    default {lappend inner [list $root {*}$item]}
  }
}
set inner [lmap item [lsort -index 0 $inner] {lrange $item 1 end}]
set total [llength $flops]
if {[llength $core] < $chains} {
  error "scan: $chains chains need at least $chains clk_core flops"
}

# Share the length
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}

# Share the domains
# Other clocks fill the middles of the northern chains, which hold at least
# two core flops. clk_fab flops then end chains, and clk_core takes the rest.
set inner_count [lrepeat $chains 0]
set fab_count [lrepeat $chains 0]
set inner_left [llength $inner]
set fab_left [llength $fab]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set length [lindex $lengths $chain]
  set take [expr {min($inner_left, $length - 2)}]
  lset inner_count $chain $take
  incr inner_left -$take
  set take [expr {min($fab_left, $length - [lindex $inner_count $chain] - 1)}]
  lset fab_count $chain $take
  incr fab_left -$take
}
if {$inner_left > 0 || $fab_left > 0} {
  error "scan: the chains cannot hold every flop"
}

# Pick the chain ends
# Every chain starts on one of the westmost clk_core flops and ends on one of
# the westmost clk_fab flops, or clk_core flops where it holds no clk_fab.
# Starts and ends are handed out to the chains from south to north.
proc westmost {items count} {
  set picked {}
  foreach item [lsort -real -index 1 $items] {
    if {[llength $picked] == $count} {
      break
    }
    if {![poor_end [lindex $item 0]]} {
      lappend picked $item
    }
  }
  if {[llength $picked] < $count} {
    error "scan: fewer than $count registers may end a chain"
  }
  return [lsort -real -index 2 $picked]
}
proc remove_items {items removed} {
  set names [dict create]
  foreach item $removed {
    dict set names [lindex $item 0] 1
  }
  return [lmap item $items {expr {[dict exists $names [lindex $item 0]] ? [continue] : $item}}]
}
set fab_tails {}
set core_tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[lindex $fab_count $chain] > 0} {
    lappend fab_tails $chain
  } else {
    lappend core_tails $chain
  }
}
set starts [lsort -real -index 2 [lrange [lsort -real -index 1 $core] 0 [expr {$chains - 1}]]]
set core [remove_items $core $starts]
set core_ends [westmost $core [llength $core_tails]]
set core [remove_items $core $core_ends]
set fab_ends [westmost $fab [llength $fab_tails]]
set fab [remove_items $fab $fab_ends]
set ends [dict create]
foreach chain $core_tails item $core_ends {
  dict set ends $chain $item
}
foreach chain $fab_tails item $fab_ends {
  dict set ends $chain $item
}

# Keep a poor end off the end of a run
# The last flop of a domain's run feeds a lockup latch, and a synchronizer's
# first stage must feed its second stage alone, so the last flop that may end
# a chain is moved to the end of the run.
proc good_tail {run} {
  for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
    if {![poor_end [lindex $run $index 0]]} {
      return [concat [lreplace $run $index $index] [list [lindex $run $index]]]
    }
  }
  return $run
}

# Order each chain
# From its start the chain goes east through its band of clk_core flops,
# visits other clocks one domain at a time, and comes back west through its
# clk_fab flops to its end. Without clk_fab flops the core band is halved,
# the southern half going east and the northern half coming back.
set inner_next 0
set core_next 0
set fab_next 0
set sequences {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set inner_take [lindex $inner_count $chain]
  set fab_take [expr {max(0, [lindex $fab_count $chain] - 1)}]
  set core_take [expr {[lindex $lengths $chain] - $inner_take - $fab_take - 2}]
  set core_part [lrange $core $core_next [expr {$core_next + $core_take - 1}]]
  set fab_part [lrange $fab $fab_next [expr {$fab_next + $fab_take - 1}]]
  set inner_part [lrange $inner $inner_next [expr {$inner_next + $inner_take - 1}]]
  incr core_next $core_take
  incr fab_next $fab_take
  incr inner_next $inner_take

  # Go east and come back west
  if {[lindex $fab_count $chain] > 0} {
    set outward [serpentine $core_part 1]
    set homeward [serpentine $fab_part 0]
  } else {
    set half [expr {[llength $core_part] / 2}]
    set sorted [lsort -real -index 2 $core_part]
    set outward [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1]
    set homeward [serpentine [lrange $sorted $half end] 0]
  }
  set outward [good_tail [concat [list [lindex $starts $chain]] $outward]]
  lappend homeward [dict get $ends $chain]

  # Visit other clocks in between
  set middle {}
  set by_root [dict create]
  foreach item $inner_part {
    dict lappend by_root [dict get $domain_of [lindex $item 0]] $item
  }
  dict for {root items} $by_root {
    set last_x [lindex [concat $outward $middle] end 1]
    set west [serpentine $items 1]
    set east [serpentine $items 0]
    if {abs([lindex $west 0 1] - $last_x) <= abs([lindex $east 0 1] - $last_x)} {
      set middle [concat $middle [good_tail $west]]
    } else {
      set middle [concat $middle [good_tail $east]]
    }
  }
  lappend sequences [concat $outward $middle $homeward]
}
if {$core_next != [llength $core] || $fab_next != [llength $fab] || $inner_next != [llength $inner]} {
  error "scan: flops left over after ordering"
}

# Net on a pin, created when the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove logic that drives nothing
# Walks back from a gate whose output was taken away and deletes every
# combinational cell left without loads.
proc remove_unloaded {inst} {
  set pending [list $inst]
  set removed 0
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[regexp {__(sdf|df|dl|conb)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set loaded 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set loaded 1
        }
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
    if {$loaded} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    incr removed
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pending [$iterm getInst]
        }
      }
    }
  }
  return $removed
}

# Connect the chain's end to its scan_out gate
# The scan_out port is test_mode AND the chain's end. The gate's input that
# is not test_mode is moved to the chain; a new gate is made if none exists.
set test_mode [[$block findBTerm test_mode] getNet]
proc connect_scan_out {chain end_net} {
  global block db test_mode
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [regexp {__and2_} [[$driver getMaster] getName]]} {
    foreach pin {A B} other {B A} {
      if {[[$driver findITerm $other] getNet] eq $test_mode} {
        set iterm [$driver findITerm $pin]
        $iterm disconnect
        $iterm connect $end_net
        return "[$driver getName]/$pin"
      }
    }
  }
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    remove_unloaded $driver
  }
  set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_1] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $end_net
  [$gate findITerm X] connect $port_net
  foreach iterm [$end_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      $gate setLocation [$box xMin] [$box yMin]
      $gate setPlacementStatus PLACED
    }
  }
  return "[$gate getName]/B (new)"
}

# Stitch
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set listing [open $build/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set sequence [lindex $sequences $chain]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $port_net
  }
  set previous_net $port_net
  set previous_root ""
  set previous_inst ""
  set body {}
  foreach item $sequence {
    lassign $item inst x y
    set root [dict get $domain_of $inst]

    # Hold the last bit of a domain in a lockup latch
    # The latch is open while the launching clock is low, so the next tree
    # sees the data only after that clock's falling edge.
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[clock_input $previous_inst] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
      $latch setPlacementStatus PLACED
      lappend body [format "  lockup %s %s" [$latch getName] $previous_root]
      incr lockups
    }

    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous_net
    lappend body [format "  %s %s %.1f %.1f" [$inst getName] $root $x $y]
    set previous_net [pin_net $inst Q]
    set previous_root $root
    set previous_inst $inst
  }
  set gate_pin [connect_scan_out $chain $previous_net]

  set first [lindex $sequence 0]
  set last [lindex $sequence end]
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $sequence] out $gate_pin"
  puts $listing [join $body \n]
  puts [format "scan: chain %d, %d flops, starts %.0f um and ends %.0f um from the west edge" $chain \
    [llength $sequence] [expr {[lindex $first 1] - $core_x0}] [expr {[lindex $last 1] - $core_x0}]]
}
close $listing
global_connect
puts "scan: $lockups lockup latches"
