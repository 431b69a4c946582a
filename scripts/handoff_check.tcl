#!/usr/bin/env tclsh
# Hand-off view readback

set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set work $::env(BUILD_DIR)/handoff_check
set role [expr {[info exists ::env(CHECK_ROLE)] ? $::env(CHECK_ROLE) : "driver"}]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set rc_of {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set modes {func shift}

# Model arcs are held to the flat timing within this many ns
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 0.010}]

# Interfaces compared between the model and the flat block at ss
# Each is a clock and its data ports, as the mode's constraints time them.
set interfaces {
  func {
    fft {clk_smp {fft_valid fft_i* fft_q* fft_index*} {}}
    demapper {clk_core {dm_ready*} {dm_valid* dm_data*}}
    burst_map {clk_core {map_valid map_data*} {map_ready}}
    ahb {clk_fab {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
      {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}}
    timestamp {clk_ts {ts_sync} {}}
  }
  shift {
    scan {clk_scan {scan_in*} {scan_out*}}
  }
}

# Write a list of rows
proc write_rows {file rows} {
  set handle [open $file w]
  foreach row $rows {
    puts $handle $row
  }
  close $handle
}

# Read a list of rows, or stop when the session left none
proc read_rows {file} {
  if {![file exists $file]} {
    error "no results in $file"
  }
  set handle [open $file]
  set rows [split [string trim [read $handle]] "\n"]
  close $handle
  return $rows
}

# Clocks and case analysis of a mode, without budgets, derates or drivers
proc check_constraints {mode} {
  set lines {}
  if {$mode eq "func"} {
    lappend lines "create_clock -name clk_core -period 12.20703125 \[get_ports clk_core\]"
    lappend lines "create_clock -name clk_smp -period 9.765625 \[get_ports clk_smp\]"
    lappend lines "create_clock -name clk_fab -period 24.4140625 -waveform {0 12.20703125} \[get_ports clk_fab\]"
    lappend lines "create_clock -name clk_ts -period 97.65625 \[get_ports clk_ts\]"
    lappend lines "set_case_analysis 0 \[get_ports {test_mode scan_en scan_in*}\]"
  } else {
    lappend lines "create_clock -name clk_scan -period 40.0 \[get_ports {clk_core clk_smp clk_fab clk_ts}\]"
    lappend lines "set_case_analysis 1 \[get_ports {test_mode scan_en}\]"
  }
  lappend lines "set_propagated_clock \[all_clocks\]"
  dict for {name interface} [dict get $::interfaces $mode] {
    lassign $interface clock inputs outputs
    foreach pattern $inputs {
      lappend lines "set_input_delay 0 -clock $clock \[get_ports {$pattern}\]"
    }
    foreach pattern $outputs {
      lappend lines "set_output_delay 0 -clock $clock \[get_ports {$pattern}\]"
    }
  }
  return $lines
}

# Least slack of a list of path ends, or none
proc worst_slack {ends} {
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.4f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

# Worst setup and hold slack of every interface port
# Inputs give the slack of their worst path into the block, outputs of the
# worst path out to their port, each with a delay of 0 at the port.
proc port_slacks {mode} {
  set rows {}
  dict for {name interface} [dict get $::interfaces $mode] {
    lassign $interface clock inputs outputs
    foreach {direction patterns} [list in $inputs out $outputs] {
      # fft_i* also matches fft_index, so each port is taken once
      foreach port_name [lsort -unique [lmap port [get_ports $patterns] {get_full_name $port}]] {
        set port [get_ports $port_name]
        set row [list $name $direction $port_name]
        foreach side {max min} {
          if {$direction eq "in"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
          } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
          }
          lappend row [worst_slack $ends]
        }
        lappend rows $row
      }
    }
  }
  return $rows
}

# Read the cells and SRAMs of one corner
proc read_cell_libraries {corner} {
  read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(VIEW_DIR)/$macro.lib
  }
}

# Read the routed block flat at one corner
proc read_flat {corner} {
  read_cell_libraries $corner
  read_verilog $::handoff/$::design.v
  link_design $::design
  read_spef $::handoff/${::design}_[dict get $::rc_of $corner].spef
}

switch $role {
  lef {
    # Place the abstract as a macro in a small chip
    # The chip holds the block and two of its signals, routed from chip pins
    # to the block pins on the north and south edges, and joins its supplies.
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $handoff/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "the LEF holds no macro $design"
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $unit}]
    set height [expr {double([$master getHeight]) / $unit}]
    set rows [list [list size $width $height] [list class [$master getType]]]

    # Sort the pins by use and layer
    foreach mterm [$master getMTerms] {
      set layers {}
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr layers [[$box getTechLayer] getName]
          incr shapes
        }
      }
      lappend rows [list pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] $shapes [dict keys $layers]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
      dict set obstructions [[$box getTechLayer] getName] 1
    }
    lappend rows [list obstructions [lsort [dict keys $obstructions]]]

    # Build the chip around the block
    set top $work/lef_top.v
    set handle [open $top w]
    puts $handle "module chip (chip_in, chip_out);"
    puts $handle "  input chip_in;"
    puts $handle "  output chip_out;"
    puts $handle "  wire \[15:1\] spare_in;"
    puts $handle "  wire \[95:1\] spare_out;"
    puts $handle "  $design u_block (.fft_i({spare_in, chip_in}), .dm_data({spare_out, chip_out}));"
    puts $handle "endmodule"
    close $handle
    read_verilog $top
    link_design chip
    set margin 40
    initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
      -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]] \
      -site unithd
    make_tracks
    set block [ord::get_db_block]
    set inst [$block findInst u_block]
    $inst setOrigin [expr {$margin * $unit}] [expr {$margin * $unit}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend rows [list placed [expr {double([$box getDX]) / $unit}] [expr {double([$box getDY]) / $unit}]]

    # Put the chip pins beside the block pins
    foreach {port block_pin side} {chip_in fft_i\[0\] north chip_out dm_data\[0\] south} {
      set iterm [$inst findITerm $block_pin]
      set pin_box [$iterm getBBox]
      set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $unit}]
      set y [expr {$side eq "north" ? $height + 2 * $margin : 0}]
      place_pin -pin_name $port -layer met2 -location [list $x $y] -pin_size {0.14 1.0} -force_to_die_boundary
    }

    # Join the supplies
    add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
    add_global_connection -net VGND -pin_pattern {^VGND$} -ground
    global_connect
    foreach supply {VPWR VGND} {
      set iterm [$inst findITerm $supply]
      lappend rows [list supply $supply [expr {[$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : "none"}]]
    }

    # Route the two nets to the block pins
    set_routing_layers -signal met1-met5
    global_route -allow_congestion
    detailed_route -output_drc $work/lef_route_drc.rpt -droute_end_iter 10
    foreach net_name {chip_in chip_out} {
      set net [$block findNet $net_name]
      set routed [expr {[$net getWire] ne "NULL"}]
      lappend rows [list routed $net_name $routed]
    }
    set markers 0
    if {[file exists $work/lef_route_drc.rpt]} {
      set handle [open $work/lef_route_drc.rpt]
      set markers [regexp -all -line {^violation type} [read $handle]]
      close $handle
    }
    lappend rows [list markers $markers]
    write_rows $work/lef.txt $rows
  }

  libs {
    # Read one timing model and list its ports
    # Bus ports are listed by their bits, as the LEF lists them.
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    read_liberty $handoff/${design}_${mode}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_${mode}_$corner/$design]
    if {[llength $cell] == 0} {
      write_rows $work/libs_${mode}_$corner.txt [list [list model $mode $corner none]]
    } else {
      set names [lmap pin [get_lib_pins -of_objects $cell] {get_property $pin name}]
      set ports {}
      foreach name $names {
        if {[lsearch -glob $names "$name\\\[*"] < 0} {
          lappend ports $name
        }
      }
      set ports [lsort $ports]
      write_rows $work/libs_${mode}_$corner.txt [list [list model $mode $corner [llength $ports] $ports]]
    }
  }

  flat {
    # Time the interface ports on the routed block
    set mode $::env(CHECK_MODE)
    read_flat ss_100C_1v60
    set handle [open $work/check_$mode.sdc w]
    puts $handle [join [check_constraints $mode] "\n"]
    close $handle
    read_sdc $work/check_$mode.sdc
    write_rows $work/flat_$mode.txt [port_slacks $mode]
  }

  model {
    # Time the same ports on the timing model
    set mode $::env(CHECK_MODE)
    read_liberty $handoff/${design}_${mode}_ss_100C_1v60.lib
    read_verilog $work/model_top.v
    link_design model_top
    read_sdc $work/check_$mode.sdc
    write_rows $work/model_$mode.txt [port_slacks $mode]
  }

  sdc {
    # Read the resolved constraints alone, then the project's own
    # The first session reads the hand-off SDC, the second the file in
    # constraints/ with its sourced files; both report the same slacks.
    set mode $::env(CHECK_MODE)
    set source $::env(CHECK_SDC)
    read_flat ss_100C_1v60
    puts "handoff_check: constraints start"
    if {$source eq "own"} {
      set ::clock_tree_built 1
      read_sdc [file normalize constraints/${design}_$mode.sdc]
    } else {
      read_sdc $handoff/${design}_$mode.sdc
    }
    puts "handoff_check: constraints end"

    # Read the parasitics again, since port loads set after them are
    # timed wrongly until they are read once more
    read_spef $handoff/${design}_max.spef
    set rows {}
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      lappend rows [list worst $side [worst_slack $ends]]
    }
    lappend rows [list clocks [llength [all_clocks]]]
    set ends [find_timing_paths -path_delay max -unconstrained -group_path_count 100000 -endpoint_path_count 1]
    set open 0
    foreach end $ends {
      if {[$end is_unconstrained]} {
        incr open
      }
    }
    lappend rows [list unconstrained $open]
    write_rows $work/sdc_${mode}_$source.txt $rows
  }

  driver {
    # Start this file again in OpenROAD or OpenSTA for each session
    file delete -force $work
    file mkdir $work
    set misses {}

    # Run one session of this file in a tool
    proc session {name tool args} {
      set log $::work/$name.log
      puts "handoff_check: session $name"
      set command [list env {*}$args QT_QPA_PLATFORM=offscreen]
      if {$tool eq "openroad"} {
        lappend command openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script]
      } else {
        lappend command sta -no_init -no_splash -exit -threads $::env(THREADS) [info script]
      }
      if {[catch {exec {*}$command > $log 2>@1} message]} {
        miss "session $name stopped, see $log"
        return 0
      }
      set handle [open $log]
      set text [read $handle]
      close $handle
      set ::warnings [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $text]
      puts "handoff_check: session $name done, $::warnings warnings or errors in $log"
      return 1
    }

    # Note a miss
    proc miss {text} {
      lappend ::misses $text
      puts "handoff_check: miss $text"
    }

    # Find every view
    set views [list $design.gds $design.lef $design.v ${design}_power.v ${design}_func.sdc ${design}_shift.sdc]
    foreach rc {max nom min} {
      lappend views ${design}_$rc.spef
    }
    foreach mode $modes {
      foreach corner $corners {
        lappend views ${design}_${mode}_$corner.lib
      }
    }
    foreach view $views {
      if {![file exists $handoff/$view] || [file size $handoff/$view] == 0} {
        miss "no view $handoff/$view"
      }
    }
    puts "handoff_check: [llength $views] views looked for in $handoff"

    # Read the abstract as text
    set lef_pins {}
    set lef_size {}
    if {[file exists $handoff/$design.lef]} {
      set handle [open $handoff/$design.lef]
      set text [read $handle]
      close $handle
      if {![regexp -line {^END LIBRARY} $text]} {
        miss "the LEF ends before END LIBRARY"
      }
      if {![regexp -line {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        miss "the LEF gives no size for $design"
      } else {
        set lef_size [list $width $height]
      }
      set pin ""
      foreach line [split $text "\n"] {
        if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
          set body ""
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
          dict set lef_pins $pin $body
          set pin ""
        } elseif {$pin ne ""} {
          append body $line "\n"
        }
      }
      puts "handoff_check: LEF text: size $lef_size, [dict size $lef_pins] pins"
      if {[regexp {\n\s*OBS\n(.*?)\n\s*END\n} $text -> obstruction]} {
        set layers [regexp -all -inline -line {LAYER (\S+) ;} $obstruction]
        foreach layer {met1 met2 met3 met4 met5} {
          if {"LAYER $layer ;" ni $layers} {
            miss "the LEF has no obstruction on $layer"
          }
        }
      } else {
        miss "the LEF has no OBS section"
      }
      dict for {name body} $lef_pins {
        if {$name in {clk_core clk_smp clk_fab clk_ts} && ![string match "*USE CLOCK ;*" $body]} {
          miss "clock pin $name is not USE CLOCK"
        }
      }
      foreach {supply use} {VPWR POWER VGND GROUND} {
        if {![dict exists $lef_pins $supply] || ![string match "*USE $use ;*" [dict get $lef_pins $supply]]} {
          miss "no $supply pin with USE $use in the LEF"
          continue
        }
        foreach layer {met4 met5} {
          if {![string match "*LAYER $layer ;*" [dict get $lef_pins $supply]]} {
            miss "$supply has no shape on $layer"
          }
        }
      }
    }

    # Place the abstract in OpenROAD
    if {[dict size $lef_pins] > 0 && [session lef openroad CHECK_ROLE=lef]} {
      set signals {}
      foreach row [read_rows $work/lef.txt] {
        switch [lindex $row 0] {
          size {
            if {[lrange $row 1 2] != $lef_size} {
              miss "OpenROAD reads a size of [lrange $row 1 2], the LEF text $lef_size"
            }
          }
          class {
            if {[lindex $row 1] ne "BLOCK"} {
              miss "the macro is of class [lindex $row 1], not BLOCK"
            }
          }
          pin {
            lassign $row kind name type direction shapes layers
            if {$shapes == 0} {
              miss "pin $name has no shape"
            }
            if {$type eq "SIGNAL" || $type eq "CLOCK"} {
              lappend signals $name
            }
          }
          placed {
            if {[lrange $row 1 2] != $lef_size} {
              miss "the placed block measures [lrange $row 1 2], not $lef_size"
            }
          }
          supply {
            if {[lindex $row 2] ne [lindex $row 1]} {
              miss "the block's [lindex $row 1] pin joins [lindex $row 2]"
            }
          }
          routed {
            if {[lindex $row 2] != 1} {
              miss "the chip net [lindex $row 1] did not route to the block"
            }
          }
          markers {
            if {[lindex $row 1] != 0} {
              miss "the route to the block pins left [lindex $row 1] markers"
            }
          }
          obstructions {
            puts "handoff_check: OpenROAD reads obstructions on [lindex $row 1]"
          }
          default {
            miss "unparsed line in $work/lef.txt: $row"
          }
        }
      }
      puts "handoff_check: OpenROAD placed the block, [llength $signals] signal pins, and routed two chip nets to it"
    }

    # Read the GDS top cell in KLayout
    set python [expr {[info exists ::env(STREAM_PYTHON)] ? $::env(STREAM_PYTHON) : "python3"}]
    set reader {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell(sys.argv[2])
if top is None:
    print("gds top none " + " ".join(tops))
    sys.exit(0)
box = top.dbbox()
print("gds top %s %d" % (sys.argv[2], len(tops)))
print("gds box %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))
print("gds empty %d" % sum(1 for cell in layout.each_cell() if cell.is_empty()))
}
    if {[file exists $handoff/$design.gds]} {
      puts "handoff_check: reading $design.gds in KLayout"
      if {[catch {exec $python -c $reader $handoff/$design.gds $design} output]} {
        miss "KLayout could not read the GDS: [string range $output 0 200]"
      } else {
        foreach line [split $output "\n"] {
          puts "handoff_check: $line"
          switch [lindex $line 1] {
            top {
              if {[lindex $line 2] ne $design || [lindex $line 3] != 1} {
                miss "the GDS top cells are [lrange $line 2 end], not $design alone"
              }
            }
            box {
              lassign [lrange $line 2 5] left bottom right top
              if {abs($left) > 0.005 || abs($bottom) > 0.005 || [llength $lef_size] != 2 ||
                  abs($right - [lindex $lef_size 0]) > 0.005 || abs($top - [lindex $lef_size 1]) > 0.005} {
                miss "the GDS top cell spans $left $bottom $right $top, the LEF 0 0 $lef_size"
              }
            }
            empty {
              if {[lindex $line 2] != 0} {
                miss "the GDS has [lindex $line 2] empty cells"
              }
            }
          }
        }
      }
    }

    # Read every Liberty model in OpenSTA
    set lef_signals [lsort [lmap name [dict keys $lef_pins] {expr {$name in {VPWR VGND} ? [continue] : $name}}]]
    foreach mode $modes {
      foreach corner $corners {
        if {![session libs_${mode}_$corner sta CHECK_ROLE=libs CHECK_MODE=$mode CHECK_CORNER=$corner]} {
          continue
        }
        if {$::warnings > 0} {
          miss "$::warnings warnings reading the $mode $corner model"
        }
        lassign [lindex [read_rows $work/libs_${mode}_$corner.txt] 0] kind mode corner count ports
        if {$count eq "none"} {
          miss "no cell $design in the $mode $corner model"
          continue
        }
        if {$ports ne $lef_signals} {
          miss "the $mode $corner model has $count ports, which differ from the LEF's [llength $lef_signals] signal pins"
          continue
        }
        puts "handoff_check: $mode $corner model: $count ports, the LEF's signal pins"
      }
    }

    # Compare the models at ss with the flat routed block
    set handle [open $work/model_top.v w]
    set buses {}
    dict for {name body} $lef_pins {
      if {$name in {VPWR VGND}} {
        continue
      }
      set direction [expr {[string match "*DIRECTION OUTPUT*" $body] ? "output" : "input"}]
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set directions $base $direction
      } else {
        dict set buses $name {}
        dict set directions $name $direction
      }
    }
    puts $handle "module model_top ([join [dict keys $buses] {, }]);"
    dict for {base indices} $buses {
      set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
      puts $handle "  [dict get $directions $base] $range$base;"
    }
    puts $handle "  $design u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
    puts $handle "endmodule"
    close $handle
    foreach mode $modes {
      if {![session flat_$mode sta CHECK_ROLE=flat CHECK_MODE=$mode] ||
          ![session model_$mode sta CHECK_ROLE=model CHECK_MODE=$mode]} {
        continue
      }
      set flat {}
      foreach row [read_rows $work/flat_$mode.txt] {
        dict set flat [lindex $row 2] $row
      }
      set report [list [format "%-10s %-16s %-6s %9s %9s %8s" interface port check model flat difference]]
      set worst {}
      foreach row [read_rows $work/model_$mode.txt] {
        lassign $row name direction port model_setup model_hold
        if {![dict exists $flat $port]} {
          miss "$port is timed on the model but not on the flat block"
          continue
        }
        lassign [lrange [dict get $flat $port] 3 4] flat_setup flat_hold
        foreach check {setup hold} model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] {
          if {$model_slack eq "none" && $flat_slack eq "none"} {
            continue
          }
          if {$model_slack eq "none" || $flat_slack eq "none"} {
            miss "$mode $port $check: model $model_slack, flat $flat_slack"
            continue
          }
          set difference [expr {$model_slack - $flat_slack}]
          lappend report [format "%-10s %-16s %-6s %9.4f %9.4f %8.4f" $name $port $check $model_slack $flat_slack $difference]
          set key [list $name $direction $check]
          if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
            dict set worst $key [list $difference $port $model_slack $flat_slack]
          }
          # Judge setup into the block and every clock-to-output delay
          if {($check eq "setup" || $direction eq "out") && abs($difference) > $tolerance} {
            miss [format "%s %s %s: model %.4f ns, flat %.4f ns, %.4f apart (tolerance %.3f)" \
              $mode $port $check $model_slack $flat_slack $difference $tolerance]
          }
        }
      }
      foreach port [dict keys $flat] {
        if {$port ni [lmap row [read_rows $work/model_$mode.txt] {lindex $row 2}]} {
          miss "$port is timed on the flat block but not on the model"
        }
      }
      write_rows $work/compare_$mode.txt $report
      puts "handoff_check: $mode [expr {[llength $report] - 1}] port checks compared, model against flat, in $work/compare_$mode.txt"
      dict for {key entry} $worst {
        lassign $entry difference port model_slack flat_slack
        puts [format "handoff_check: %s %-10s %-3s %-5s largest difference %+.4f ns at %s (model %.4f, flat %.4f)" \
          $mode {*}$key $difference $port $model_slack $flat_slack]
      }
    }

    # Read the resolved SDC alone in OpenSTA, beside the project's own
    foreach mode $modes {
      if {![session sdc_${mode}_handoff sta CHECK_ROLE=sdc CHECK_MODE=$mode CHECK_SDC=handoff] ||
          ![session sdc_${mode}_own sta CHECK_ROLE=sdc CHECK_MODE=$mode CHECK_SDC=own]} {
        continue
      }
      set handle [open $work/sdc_${mode}_handoff.log]
      set text [read $handle]
      close $handle
      regexp {handoff_check: constraints start\n(.*)handoff_check: constraints end} $text -> text
      foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $text] {
        miss "$mode SDC: $line"
      }
      set own {}
      foreach row [read_rows $work/sdc_${mode}_own.txt] {
        dict set own [lrange $row 0 end-1] [lindex $row end]
      }
      foreach row [read_rows $work/sdc_${mode}_handoff.txt] {
        set key [lrange $row 0 end-1]
        set value [lindex $row end]
        puts "handoff_check: $mode SDC $key: hand-off $value, constraints/ [dict get $own $key]"
        if {$key eq "unconstrained" && $value != 0} {
          miss "$value unconstrained endpoints with the $mode hand-off SDC"
        }
        if {[lindex $key 0] eq "worst"} {
          if {abs($value - [dict get $own $key]) > $tolerance} {
            miss "$mode worst [lindex $key 1] slack $value with the hand-off SDC, [dict get $own $key] with constraints/"
          }
        } elseif {$value != [dict get $own $key]} {
          miss "$mode $key: $value with the hand-off SDC, [dict get $own $key] with constraints/"
        }
      }
    }

    # Judge
    if {[llength $misses] > 0} {
      set more [expr {[llength $misses] > 1 ? " and [expr {[llength $misses] - 1}] more" : ""}]
      puts "handoff_check: FAIL [lindex $misses 0]$more"
      exit 1
    }
    puts "handoff_check: PASS"
  }

  default {
    error "handoff_check: unknown role $role"
  }
}
