# Clock tree synthesis
source flow/common.tcl

open_stage place corners
read_timing
set_cell_rules
unset_case_analysis [get_ports {scan_en test_mode}]

# Take the SRAM clock pins off their clocks
# Left on, the tree builder gives the nine SRAMs a macro tree of their own,
# which clocks them apart from the registers that they talk to. Each pin is
# put back on the nearest leaf of its register tree once the trees exist.
set sram_clock_pins {}
foreach inst [block_instances] {
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    lappend sram_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off"

# Build the trunks of clk_core and clk_fab
# Each trunk climbs from its port at the south centre to the band between the
# macro rows and runs east and west along it as a chain of clkinv_16 cells.
# An inverter drives a long wire in about two thirds of the time of a clkbuf_16,
# whose small first stage dominates at the slow corner. Taps hang on the trunk
# at a fixed column pitch, a buffer on a rising net and an inverter on a
# falling one, so every tap net carries the clock in its own polarity. Each
# register takes the tap of its column, and the tree builder then makes one
# regional tree under every tap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_top 0
set north_bottom [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [block_instances] {
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < 2 * $middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set trunk_y [microns [expr {($south_top + $north_bottom) / 2}]]
puts [format "cts: trunk band between %.1f and %.1f um" [microns $south_top] [microns $north_bottom]]

# Place one new cell and wire its input and output
proc trunk_cell {master name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [units $x] [units $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# Lay one clock's trunk and taps
proc build_trunk {clock y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set port_net [[$block findBTerm $clock] getNet]
  set port_box [[$block findBTerm $clock] getBBox]
  set centre [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set spacing $::env(CTS_TRUNK_SPACING)
  set column $::env(CTS_TRUNK_COLUMN)
  set inverter $::env(CTS_TRUNK_INVERTER)

  # Take every sink off the port net and give it the column of its tap
  # Clock gates go on taps of their own, which no tree is built under, so that
  # a gate and its tree stand in for the regional tree in front of a register.
  set columns {}
  foreach iterm [$port_net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set height [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set kind [expr {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]] ? "gate" : "tap"}]
    dict lappend columns [expr {int(round(($x - $centre) / $column))}] [list $kind $height $iterm]
    $iterm disconnect
  }

  # Climb from the port to the band
  set root [trunk_cell $inverter ${clock}_trunk_root $centre [microns [$core yMin]] $port_net ${clock}_trunk_climb]

  # Lay the trunk east and west, one inverter a hop, as far as the last tap
  # Hop k of a side carries the rising clock where k is odd.
  set low [microns [$core xMin]]
  set high [expr {[microns [$core xMax]] - 10}]
  set places {}
  set reach {west 0 east 0}
  foreach index [dict keys $columns] {
    set x [expr {max($low, min($high, $centre + $index * $column))}]
    set side [expr {$index < 0 ? "west" : "east"}]
    set hop [expr {max(1, int(ceil(abs($x - $centre) / $spacing - 1e-6)))}]
    dict set places $index [list $x $side $hop]
    dict set reach $side [expr {max([dict get $reach $side], $hop)}]
  }
  set hops {}
  foreach side {west east} direction {-1 1} {
    set net $root
    for {set hop 1} {$hop <= [dict get $reach $side]} {incr hop} {
      set x [expr {$centre + $direction * ($hop - 1) * $spacing}]
      set net [trunk_cell $inverter ${clock}_trunk_${side}_$hop $x $y $net ${clock}_trunk_${side}_$hop]
      dict set hops $side $hop $net
    }
  }

  # Hang the taps of each column and move its sinks onto them
  # A column with more registers than one tap should drive is cut into parts
  # of equal count from south to north, each with a tap of its own.
  set taps {}
  dict for {index sinks} $columns {
    lassign [dict get $places $index] x side hop
    set column_name [expr {$index < 0 ? "w[expr {-$index}]" : "e$index"}]
    foreach kind {tap gate} {
      set master [expr {$hop % 2 ? $::env(CTS_TRUNK_[string toupper $kind]_BUFFER) \
        : $::env(CTS_TRUNK_[string toupper $kind]_INVERTER)}]
      set group [lsort -real -index 1 [lsearch -all -inline -index 0 $sinks $kind]]
      if {[llength $group] == 0} {
        continue
      }
      set parts [expr {$kind eq "gate" ? 1 : int(ceil([llength $group] / double($::env(CTS_TRUNK_TAP_SINKS))))}]
      set size [expr {int(ceil([llength $group] / double($parts)))}]
      for {set part 0} {$part < $parts} {incr part} {
        set name ${clock}_${kind}_$column_name
        if {$parts > 1} {
          append name _$part
        }
        set net [trunk_cell $master $name $x $y [dict get $hops $side $hop] $name]
        foreach sink [lrange $group [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
          [lindex $sink 2] connect $net
        }
        dict set taps $name $kind
      }
    }
  }
  puts [format "cts: %s trunk of %d hops west and %d east, %d register taps, %d gate taps" $clock \
    [dict get $reach west] [dict get $reach east] [llength [lsearch -all [dict values $taps] tap]] \
    [llength [lsearch -all [dict values $taps] gate]]]
  return $taps
}

set taps {}
foreach clock $::env(CTS_TRUNK_CLOCKS) offset {-15 15} {
  set taps [dict merge $taps [build_trunk $clock [expr {$trunk_y + $offset}]]]
}
set tap_nets [dict keys $taps]
set register_taps [dict keys [dict filter $taps value tap]]
set_placement_padding -masters $::env(SYNTH_TIE) -left $::env(PLACE_TIE_PADDING) -right $::env(PLACE_TIE_PADDING)
detailed_placement

# Build the regional trees and the other clocks' trees
# The tree builder takes only the nets that it is given, so the trunks stay as
# laid. Every gated clock is listed too, since a net behind a clock gate gets
# no tree otherwise.
set roots $register_taps
foreach clock {clk_core clk_fab clk_smp clk_ts} {
  if {$clock ni $::env(CTS_TRUNK_CLOCKS)} {
    lappend roots [[[$block findBTerm $clock] getNet] getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tap_places {}
foreach tap $tap_nets {
  dict set tap_places $tap [[$block findInst $tap] getLocation]
}
set_wire_rc_layers
clock_tree_synthesis -clk_nets [join $roots " "] -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none

# Put the taps back on the trunk
# The tree builder moves each tap towards its sinks, which would stretch the
# trunk nets that every other tap shares.
dict for {tap place} $tap_places {
  [$block findInst $tap] setLocation {*}$place
}

# Flatten the small trees behind clock gates
# The gated registers arrive last, since a gate adds a stage to the regional
# tree in front of them. Where a gate clocks few registers that lie close
# together, its root buffer drives them all and the leaf buffers under it are
# removed, which saves about 0.15 ns at the slow corner.
proc flatten_gate_tree {gate limit} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {__clkbuf_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return 0
  }
  set root_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  set buffers {}
  set registers {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend registers $iterm
      }
    }
  }
  if {[llength $buffers] == 0 || [llength $registers] > $limit} {
    return 0
  }
  # Only a compact group is driven flat: one buffer over a wide group made
  # leaf nets of up to 1.2 mm, with 703 ps of clock slew at tt (runs/13).
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span > $::env(CTS_GATE_FLAT_SPAN)} {
    return 0
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $root_net
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return 1
}

set flattened 0
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    incr flattened [flatten_gate_tree $inst $::env(CTS_GATE_FLAT)]
  }
}
puts "cts: $flattened gated trees flattened"

# Fold each tree's root buffer into the cell that drives it
# The tree builder starts every tree with a root buffer, which behind a tap or
# a clock gate only repeats the stage in front of it. Its loads move to the
# tap or gate, which saves a stage of about 0.4 ns at the slow corner. A gate
# keeps its root buffer where that drives registers or more than two loads,
# since an sdlclkp_2 is too weak for them.
proc fold_root {net limit} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set root [[lindex $loads 0] getInst]
  if {![regexp {__clkbuf_[0-9]+$} [[$root getMaster] getName]]} {
    return 0
  }
  set output [[$root findITerm X] getNet]
  # A root that stands far from the cell in front of it and drives many loads
  # repeats the long wire to its tree and stays: clk_core_tap_w3_1 took the
  # 16 first-level buffers of its root 300 to 560 um away in the north and
  # drove them with 0.54 ns of slew at ss (run 18).
  set driver [$net getFirstDriverInst]
  if {$driver ne "NULL" && [llength [$output getITerms]] - 1 > $::env(CTS_FOLD_FAR_LOADS)} {
    lassign [$driver getLocation] dx dy
    lassign [$root getLocation] rx ry
    if {abs($rx - $dx) + abs($ry - $dy) > [units $::env(CTS_FOLD_REACH)]} {
      return 0
    }
  }
  set moved {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      if {$limit > 0 && ![regexp {__clk(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      lappend moved $iterm
    }
  }
  if {$limit > 0 && [llength $moved] > $limit} {
    return 0
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $output
  return 1
}

set folded 0
foreach tap $register_taps {
  incr folded [fold_root [$block findNet $tap] 0]
}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    incr folded [fold_root [[$inst findITerm GCLK] getNet] 2]
  }
}
puts "cts: $folded root buffers folded"

# Strengthen the inverting taps that took many loads
# A folded root leaves its tree's first level on the tap. An inverting tap
# (clkinv_8) drove 16 buffers over up to 790 um with a slew over 0.5 ns at
# ss (runs/13), so such a tap gets the stronger inverter.
set strengthened 0
foreach tap $register_taps {
  set inst [$block findInst $tap]
  if {[[$inst getMaster] getName] ne $::env(CTS_TRUNK_TAP_INVERTER)} {
    continue
  }
  set loads 0
  foreach iterm [[$block findNet $tap] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $::env(CTS_TAP_STRONG_LOADS)} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CTS_TAP_STRONG_INVERTER)]
    incr strengthened
  }
}
puts "cts: $strengthened inverting taps strengthened"

# Give far groups of a leaf their own buffer
# The tree builder's last level can hang registers that lie on both sides of
# a macro row on one leaf: in run 18, leaves of clk_fab_tap_w14 and
# clk_core_tap_w6_0 reached from the band between the macro rows down to the
# edge channel, over 450 to 530 um, and gave the worst clock-pin slews of
# that run (0.26 to 0.32 ns at tt against 150 ps), the SRAM dout capture
# registers among them. The registers of each leaf are split into groups of
# at most CTS_LEAF_SPAN um (half-perimeter), cutting at the widest gap along
# the longer side. A group that fits within that span together with its
# driver stays; every other group gets a buffer at its centre, so the long
# wire ends at one buffer input instead of at a row of clock pins. The
# new buffer is a clone of the leaf's own buffer where it can be. Every tap
# is lined up to the latest tree, so a split must not slow that one: at a
# span of 150 um, 184 groups were split, 92 of them in the gated rows of the
# report unit and of lane 0, and the report unit's rows, the latest tree,
# arrived 0.21 ns later at ss. At 250 um, 29 groups are split, the latest
# registers do not move, and the clock pins over 150 ps at tt go from 121 to
# 3 (trials on run 19's placement, placement parasitics).
proc leaf_groups {sinks limit} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [leaf_groups [lrange $sinks 0 [expr {$cut - 1}]] $limit] \
    [leaf_groups [lrange $sinks $cut end] $limit]]
}

proc split_leaf {net limit} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {__clk(buf|inv)_[0-9]+$} $master] || [string match *sdlclkp* $master]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  # A lone register far from its driver is a group too: clk_fab_tap_e4
  # clocked one SRAM dout capture register about 500 um away, at 197 ps of
  # clock-pin slew at tt in run 21.
  if {$driver eq "" || [llength $sinks] == 0} {
    return 0
  }
  lassign [$driver getLocation] dx dy
  set added 0
  set buffered 0
  set moved {}
  foreach group [leaf_groups $sinks $limit] {
    set xs [list $dx]
    set ys [list $dy]
    foreach sink $group {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $limit} {
      continue
    }
    set cx 0
    set cy 0
    foreach sink $group {
      set cx [expr {$cx + [lindex $sink 1]}]
      set cy [expr {$cy + [lindex $sink 2]}]
    }
    # A leaf buffer of the tree builder is cloned at the group, on the net
    # in front of it, so the group keeps its number of stages and the long
    # wire moves up to a net that ends at one buffer input. Where that net
    # already drives more than CTS_LEAF_CLONE_LOADS loads, and after a tap or
    # a clock gate, which have no tree net in front of them, the group gets
    # a buffer after the leaf's driver instead: in run 21, clones on tap
    # clk_core_tap_e4's net, beside its 16 first-level buffers, and on
    # clk_smp's root net took those nets to 0.62 to 0.67 ns of slew at ss. A
    # leaf buffer right behind a clock gate is left as it is, since a clone
    # would load the gate's weak output.
    set master [[$driver getMaster] getName]
    set input $net
    if {[regexp {__clk(buf|inv)_[0-9]+$} $master] && ![dict exists $::tap_places [$driver getName]]} {
      set parent_net [[$driver findITerm A] getNet]
      set parent [$parent_net getFirstDriverInst]
      if {$parent eq "NULL" || ![regexp {__clk(buf|inv)_[0-9]+$} [[$parent getMaster] getName]]} {
        continue
      }
      if {[llength [$parent_net getITerms]] - 1 <= $::env(CTS_LEAF_CLONE_LOADS)} {
        set input $parent_net
      } else {
        set master $::env(CTS_LEAF_SPLIT_BUFFER)
      }
    } else {
      set master $::env(CTS_LEAF_SPLIT_BUFFER)
    }
    set name "clkleaf_split_[incr ::leaf_splits]"
    set output [trunk_cell $master $name \
      [microns [expr {$cx / [llength $group]}]] [microns [expr {$cy / [llength $group]}]] $input ${name}_net]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
      dict set moved $iterm 1
    }
    if {$input eq $net} {
      incr buffered
    }
    incr added
  }
  # Where a group's buffer hangs on the leaf itself, the registers that stay
  # get a buffer of their own too, so they are not left on the long wire to
  # that buffer's input and keep the same number of stages as the group.
  set staying {}
  foreach sink $sinks {
    if {![dict exists $moved [lindex $sink 0]]} {
      lappend staying $sink
    }
  }
  if {$buffered > 0 && [llength $staying] > 0} {
    set cx 0
    set cy 0
    foreach sink $staying {
      set cx [expr {$cx + [lindex $sink 1]}]
      set cy [expr {$cy + [lindex $sink 2]}]
    }
    set name "clkleaf_split_[incr ::leaf_splits]"
    set output [trunk_cell $::env(CTS_LEAF_SPLIT_BUFFER) $name \
      [microns [expr {$cx / [llength $staying]}]] [microns [expr {$cy / [llength $staying]}]] $net ${name}_net]
    foreach sink $staying {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
  return $added
}

# The nets of every tree, reached from its root through clock buffers and
# inverters; a clock gate's tree has a root of its own.
set leaf_splits 0
set split_nets 0
set tree_nets {}
set pending {}
foreach root $roots {
  lappend pending [$block findNet $root]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm [expr {[string match *clkinv* [[[$iterm getInst] getMaster] getName]] ? "Y" : "X"}]] getNet]
    }
  }
}
foreach net $tree_nets {
  if {[split_leaf $net [units $::env(CTS_LEAF_SPAN)]] > 0} {
    incr split_nets
  }
}
puts "cts: $leaf_splits far leaf groups on buffers of their own, on $split_nets leaves"

# Find the leaf nets of a tree
# Leaves are the nets reached from the root through clock buffers and
# inverters alone, so nets behind a clock gate are never chosen. Only nets
# that carry the clock in its own polarity count.
proc tree_leaves {root} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root] 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__clk(buf|inv)_[0-9]+$} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
          }
        }
      } elseif {![string match *sdlclkp* $master]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Put each SRAM clock pin on its nearest register leaf
foreach {iterm root} $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [tree_leaves $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# Hang the named launch registers nearer their taps
# Every failing setup path of the release run (70 of the 71 paths below
# 0.3 ns at ss) starts at lane 1's write_valid_18 register, which feeds the
# classifier's issue gate through the bank-hold prediction; its leaf arrived
# 0.40 ns after the FIFO entry registers that capture the paths (runs/13),
# and 0.59 ns after on global-route parasitics in runs/14's trial. Each
# register named in CTS_EARLY_REGISTERS gets a buffer of its own beside it,
# driven from the net CTS_EARLY_LEVELS buffer stages above its leaf, or from
# its tap where that comes first: a light leaf of one register, earlier than
# its own crowded one. Hung on its tap, whose tree now keeps its root buffer,
# it arrived 1.1 ns before the latest clk_core register in a trial, and
# through a buffer on the tap's net 1.07 ns before, more than the 0.6 ns skew
# limit allows; left on its leaf, the FIFO entries that it feeds kept too
# little setup room to mend five hold misses at the clock tree stage; hung on
# the root buffer's net itself, beside 16 clkbuf_16 inputs, its clock pin saw
# 0.29 ns of slew at tt. Its
# input comes from the previous stage of its own lane pipeline and its
# outputs go to the lane's write-back and to the prediction logic, so the
# earlier clock costs setup only on that one short input path, and the hold
# repair that follows sees the earlier launch.
set early_registers {}
foreach name $::env(CTS_EARLY_REGISTERS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no register $name for CTS_EARLY_REGISTERS"
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $::env(CTS_EARLY_LEVELS)} {incr level} {
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && [dict exists $tap_places [$driver getName]]} {
      break
    } elseif {$driver ne "NULL" && [regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "cts: no tap above $name"
    }
  }
  lassign [$clock_pin getAvgXY] found x y
  set buffer_net [trunk_cell $::env(CTS_EARLY_BUFFER) "clk_early_[$inst getId]" [microns $x] [microns $y] $net "clk_early_[$inst getId]_net"]
  $clock_pin disconnect
  $clock_pin connect $buffer_net
  dict set early_registers $name 1
  puts "cts: $name on a buffer of its own on net [$net getName], $level levels above its leaf net"
}

# Legalize the tree
set_placement_padding -masters $::env(SYNTH_TIE) -left $::env(PLACE_TIE_PADDING) -right $::env(PLACE_TIE_PADDING)
detailed_placement

# Propagate the clocks through the trees
# The constraints are read again only once the trees are final, since port
# budgets then take the register arrival of that moment as their reference.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Line up the taps of both trunks
# Taps near the centre see the trunk earlier, and a column with few sinks gets
# a shallower tree, so the latest register under each tap differs from tap to
# tap by up to about 1 ns. Each tap is delayed by pad buffers at its input
# until its latest register lies within one pad of the latest of both trunks.
# Pads are counted down, since the first pad behind a slow trunk edge takes
# longer than the rest. Lining up the latest registers keeps the insertion
# that of the latest tap, and the means of clk_core and clk_fab come out close.
proc register_arrivals {clocks} {
  set arrivals {}
  foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      if {![dict exists $arrivals $name] || $arrival > [dict get $arrivals $name]} {
        dict set arrivals $name $arrival
      }
    }
  }
  return $arrivals
}

# Latest register under a tap, through buffers, inverters and clock gates
proc tap_latest {tap arrivals} {
  set latest ""
  set pending [list [[ord::get_db_block] findNet $tap]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clkbuf|clkinv|sdlclkp)_[0-9]+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[dict exists $arrivals [$inst getName]]} {
        set arrival [dict get $arrivals [$inst getName]]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
  }
  return $latest
}

set step $::env(CTS_TRUNK_PAD_STEP)
set target ""
for {set round 1} {$round <= $::env(CTS_TRUNK_ROUNDS)} {incr round} {
  set arrivals [register_arrivals $::env(CTS_TRUNK_CLOCKS)]
  set latest {}
  foreach tap $tap_nets {
    set arrival [tap_latest $tap $arrivals]
    if {$arrival ne ""} {
      dict set latest $tap $arrival
    }
  }

  # Fix the target from the first round, so that an overshoot cannot move it
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    set earliest [tcl::mathfunc::min {*}[dict values $latest]]
    puts [format "cts: latest register under a tap from %.3f to %.3f ns" $earliest $target]
  }

  set padded 0
  dict for {tap arrival} $latest {
    set count [expr {int(($target - $arrival) / $step)}]
    if {$count <= 0} {
      continue
    }
    lassign [[[ord::get_db_block] findInst $tap] getLocation] x y
    for {set pad 0} {$pad < $count} {incr pad} {
      set name ${tap}_pad_${round}_$pad
      insert_buffer -buffer_cell $::env(CTS_TRUNK_PAD_BUFFER) -load_pins [get_pins $tap/A] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
    }
    incr padded $count
  }
  puts "cts: tap round $round, $padded pad buffers"
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

# Take off the pads that every tap carries
# Pads take the taps' larger inputs off the trunk, which then drives every
# tap earlier, so later rounds pad every tap again, the latest one too. In a
# trial of ef5bcba every one of the 80 taps carried at least two pads after
# the rounds (about 0.4 ns at ss), which added that much to every clk_core
# and clk_fab register (runs/17). As many pads as the tap with the fewest
# carries come off every tap, each time the one next to the tap, so that the
# trunk keeps its loads and the taps keep their alignment.
# Take a buffer out of the tree; its loads go back to its input's net
proc take_out_buffer {buffer} {
  set buffered [[$buffer findITerm X] getNet]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$buffered getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered
}

proc tap_pads {tap} {
  set block [ord::get_db_block]
  set pads {}
  set iterm [[$block findInst $tap] findITerm A]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match ${tap}_pad_* [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set iterm [$driver findITerm A]
  }
}
set common ""
foreach tap $tap_nets {
  set count [llength [tap_pads $tap]]
  if {$common eq "" || $count < $common} {
    set common $count
  }
}
if {$common ne "" && $common > 0} {
  foreach tap $tap_nets {
    foreach pad [lrange [tap_pads $tap] 0 [expr {$common - 1}]] {
      take_out_buffer $pad
    }
  }
  estimate_parasitics -placement
}
puts "cts: $common pads taken off each of [llength $tap_nets] taps"

# Delay the early leaves of each tree
# Registers under one tap still arrive up to about 0.5 ns apart at the slow
# corner. Every leaf net whose registers arrive more than the skew target
# before the tree's latest register gets a clkbuf_16 between its driver and
# its registers, one per round, until none is early. The buffer takes only the
# registers, since a leaf net of the tree builder can also feed the next level,
# and SRAM clock pins stay where they hang, since their late arrival would
# otherwise set the target. A buffer adds about as much as the target allows,
# so the latest leaf moves by little. Late leaves cannot be made earlier this
# way, so the insertion stays that of the latest leaf. Registers hung on their
# taps on purpose are left out.
proc leaf_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string is double -strict $arrival] || [[$inst getMaster] isBlock]
        || [dict exists $::early_registers [$inst getName]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $arrivals $name]} {
      dict set arrivals $name [list $arrival $net [list $pin]]
    } else {
      lassign [dict get $arrivals $name] latest net pins
      dict set arrivals $name [list [expr {max($latest, $arrival)}] $net [lappend pins $pin]]
    }
  }
  return $arrivals
}

foreach clock {clk_core clk_fab clk_smp clk_ts} {
  # Fix the target from the tree as built, so that an overshoot cannot move it
  set latest 0.0
  foreach entry [dict values [leaf_arrivals $clock]] {
    set latest [expr {max($latest, [lindex $entry 0])}]
  }
  set target [expr {$latest - $::env(CTS_SKEW_TARGET)}]

  for {set round 1} {$round <= $::env(CTS_SKEW_ROUNDS)} {incr round} {
    set arrivals [leaf_arrivals $clock]
    set early 0
    dict for {name entry} $arrivals {
      lassign $entry arrival net pins
      if {$arrival >= $target} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      # The buffer stands amid its registers, so that their leaf stays short:
      # standing by the leaf's driver, these buffers drove their registers
      # over 250 um more wire and gave 291 of the 513 clock pins over 150 ps
      # at tt (runs/14).
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
        set x [expr {$x + $px / double([llength $pins])}]
        set y [expr {$y + $py / double([llength $pins])}]
      }
      set buffer ${clock}_skew_${round}_$early
      insert_buffer -load_pins $pins -buffer_cell $::env(CTS_ROOT_BUFFER) \
        -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name $buffer
      incr early
    }
    puts [format "cts: %s round %d, latest %.3f ns, %d early leaves delayed" $clock $round $latest $early]
    if {$early == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# Balance clk_core and clk_fab
# Both come from one root and are timed both ways, so their mean register
# arrivals are brought together at the slow corner by delaying the root of
# the earlier tree with clock buffers at its port.
set block [ord::get_db_block]
set last_gap ""
for {set step 1} {$step <= $::env(CTS_BALANCE_STEPS)} {incr step} {
  set core [mean_clock_arrival clk_core slow]
  set fabric [mean_clock_arrival clk_fab slow]
  set gap [expr {$core - $fabric}]
  puts [format "cts: mean arrival clk_core %.3f ns, clk_fab %.3f ns" $core $fabric]

  # Stop within the tolerance, or where one more buffer would overshoot
  if {abs($gap) <= $::env(CTS_BALANCE_TOLERANCE)} {
    break
  }
  if {$last_gap ne "" && abs($gap) < abs($last_gap - $gap) / 2} {
    break
  }
  set last_gap $gap

  # Delay the earlier root by one more buffer beside its port
  set early [expr {$gap > 0 ? "clk_fab" : "clk_core"}]
  set rect [[$block findBTerm $early] getBBox]
  set x [microns [expr {([$rect xMin] + [$rect xMax]) / 2}]]
  set y [expr {[microns [$rect yMax]] + 20}]
  set name ${early}_balance_$step
  insert_buffer -net [get_nets $early] -buffer_cell $::env(CTS_BALANCE_BUFFER) \
    -location [list $x $y] -buffer_name $name -net_name $name
  estimate_parasitics -placement

  # Take the buffer out again where it leaves the means further apart
  # A clkbuf_16 at the port adds about 0.17 ns at the slow corner. With the
  # means 0.051 ns apart, a trial of run 17's flow put one on clk_fab and then
  # one on clk_core to undo the overshoot, and both trees came out 0.17 ns
  # later (runs/17). The buffer's loads go back to the port's net.
  set moved [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_fab slow]}]
  if {abs($moved) >= abs($gap)} {
    set port_net [[$block findBTerm $early] getNet]
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    if {[llength [$port_net getITerms]] != 1 || ![string match *balance* [$buffer getName]]} {
      error "cts: the balance buffer on $early is not the only load of its port"
    }
    take_out_buffer $buffer
    estimate_parasitics -placement
    puts [format "cts: %s taken out, it left the means %.3f ns apart" $name $moved]
    break
  }
}
detailed_placement

# Pad the roots of clk_smp and clk_ts (review finding R7)
# In shift one tester clock drives all four ports, and the port registers of
# every tree are timed against one window. The small trees of clk_smp and
# clk_ts reach their registers 0.7 and 2.3 ns before the clk_core mean at the
# slow corner (runs/07). Each of these roots gets clock buffers beside its
# port, one at a time, until its mean register arrival lies within
# CTS_PORT_PAD_TARGET of the clk_core mean, or until one more buffer would
# take its latest register past CTS_PORT_PAD_CEILING, which keeps room under
# the 3.0 ns insertion limit for the routed wires.
proc latest_register_arrival {clock} {
  set latest 0.0
  foreach arrival [dict values [register_arrivals $clock]] {
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}
set core_mean [mean_clock_arrival clk_core slow]
foreach clock $::env(CTS_PORT_PAD_CLOCKS) {
  set rect [[$block findBTerm $clock] getBBox]
  set x [microns [expr {([$rect xMin] + [$rect xMax]) / 2}]]
  set y [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
  # Step inwards from the port's edge
  set die [$block getDieArea]
  if {[$rect xMin] <= [$die xMin]} {
    set x [expr {$x + 20}]
  } elseif {[$rect xMax] >= [$die xMax]} {
    set x [expr {$x - 20}]
  } elseif {[$rect yMin] <= [$die yMin]} {
    set y [expr {$y + 20}]
  } else {
    set y [expr {$y - 20}]
  }
  set step_delay 0.0
  for {set step 1} {$step <= $::env(CTS_PORT_PAD_STEPS)} {incr step} {
    set mean [mean_clock_arrival $clock slow]
    set latest [latest_register_arrival $clock]
    puts [format "cts: %s pad %d, mean %.3f ns, latest %.3f ns, clk_core mean %.3f ns" \
      $clock [expr {$step - 1}] $mean $latest $core_mean]
    if {$mean >= $core_mean - $::env(CTS_PORT_PAD_TARGET)} {
      break
    }
    if {$latest + $step_delay > $::env(CTS_PORT_PAD_CEILING)} {
      break
    }
    set name ${clock}_port_pad_$step
    insert_buffer -net [get_nets $clock] -buffer_cell $::env(CTS_PORT_PAD_BUFFER) \
      -location [list $x $y] -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set step_delay [expr {[latest_register_arrival $clock] - $latest}]
  }
}
detailed_placement

# Read the constraints again on the final trees
read_built_timing
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Report the insertion of every tree
set report [open $build/reports/cts_clocks.txt w]
puts $report [format "%-10s %-6s %10s" clock corner mean_ns]
foreach clock {clk_core clk_fab clk_smp clk_ts} {
  foreach corner {slow fast} {
    set line [format "%-10s %-6s %10.3f" $clock $corner [mean_clock_arrival $clock $corner]]
    puts $report $line
    puts "cts: $line"
  }
}
close $report
report_clock_skew >> $build/reports/cts_clocks.txt

# Time hold across the clocks as shift does
# In shift one tester clock drives all four trees, so the crossings that the
# functional constraints cut for hold are timed there with all edges at 0.
# Repaired in the shift stage, whose 40 ns period hides functional setup,
# their delay cells went onto FIFO entry D pins that lie on the worst
# functional path, 0.46 ns of it at global route (runs/14). Repaired here
# with the cuts lifted, they go where functional setup allows. With the cuts
# lifted, every launch and capture edge of the four clocks starts at 0, so
# the tightest hold check of a crossing is the one that shift makes.
foreach {from to} {clk_smp {clk_core clk_fab clk_ts} clk_ts {clk_core clk_fab clk_smp}
                   {clk_core clk_fab} {clk_smp clk_ts}} {
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Repair setup, then hold with a margin, at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
set report_stage cts
set report_hold 1
set report_heading "Setup and hold at ss_100C_1v60 and ff_n40C_1v95, clock tree, placement parasitics"
source flow/timing_report.tcl

# Keep net and instance names apart
# The designed trunks name a buffer and the net that it drives alike
# (clk_fab_tap_e14). The SPEF reader takes such a net's inner nodes
# (clk_fab_tap_e14:34) for pins of the instance and drops them, so the ECO's
# timing read the tap and trunk nets of run 14 without part of their wires
# (over 1,000 warnings STA-1652). Such a net takes a suffix here, as the final
# stage gives one to any that is left.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
puts "cts: $renamed nets renamed apart from instances of the same name"

save_stage cts
