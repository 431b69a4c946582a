# Report sessions and extraction

source flow/common.tcl

# Take a setting from the environment, or its default
proc report_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set report_db [report_setting REPORT_DB $build/final.odb]
set report_parasitics [report_setting REPORT_PARASITICS extracted]
set report_spef [report_setting REPORT_SPEF $build/[file rootname [file tail $report_db]].spef]
set report_corners [report_setting REPORT_CORNERS "ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"]

set report_ports {clk_core clk_fab clk_smp clk_ts}

# Stop the session with a reason
proc report_stop {name reason} {
  puts "$name: FAIL $reason"
  exit 1
}

# RC corners
# With REPORT_RC at "corners" (the default), each corner reads the SPEF of
# its own RC corner, max at ss, nom at tt and min at ff, extracted with the
# kit's OpenRCX rules of that corner and the kit's contact resistances, as
# sign-off and the ECO extract (ECO_RCX_RULES, ECO_CUT_OHMS). It is named
# after REPORT_SPEF's default with _max, _nom or _min. With "platform", every
# corner reads the one SPEF of REPORT_SPEF, extracted with the platform's
# nominal rules: until run 14 the reports read so, and their hold figures at
# ff then differed from sign-off's by up to 0.045 ns. A REPORT_SPEF that is
# set by hand is read at every corner.
set report_rc [report_setting REPORT_RC corners]
if {$report_rc ni {corners platform}} {
  report_stop report "REPORT_RC is $report_rc, not corners or platform"
}
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  set report_rc platform
}
set rc_of_corner {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set report_spef_base $report_spef

# SPEF that a corner reads
proc corner_spef {corner} {
  if {$::report_rc ne "corners"} {
    return $::report_spef_base
  }
  if {![dict exists $::rc_of_corner $corner]} {
    report_stop report "no RC corner for $corner"
  }
  return "[file rootname $::report_spef_base]_[dict get $::rc_of_corner $corner].spef"
}
if {[info exists ::env(REPORT_CORNER)] && ![info exists ::env(REPORT_EXTRACT_RC)]} {
  set report_spef [corner_spef $::env(REPORT_CORNER)]
}
set report_modes [report_setting REPORT_MODES "func shift"]

# Read the database with the cells at one corner
# The SRAMs have a typical view only, which serves every corner.
proc read_report_views {name corner} {
  if {![file exists $::report_db]} {
    report_stop $name "no database $::report_db"
  }
  set library $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  if {![file exists $library]} {
    report_stop $name "no Liberty for corner $corner ($library)"
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(VIEW_DIR)/$macro.lef
  }
  read_liberty $library
  foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(VIEW_DIR)/$macro.lib
  }
  read_db $::report_db
  puts "$name: opened $::report_db at $corner"
}

# Load parasitics as the settings ask
proc load_report_parasitics {name} {
  if {$::report_parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    return
  }
  if {$::report_parasitics ne "extracted"} {
    report_stop $name "REPORT_PARASITICS is $::report_parasitics, not extracted or placement"
  }
  if {![file exists $::report_spef]} {
    report_stop $name "no SPEF $::report_spef"
  }
  read_spef $::report_spef
  report_parasitic_annotation
}

# Open one corner and mode with propagated clocks
# The SDC chooses its port reference pins from the clock arrivals, so the
# parasitics come first. They are loaded again after it, because a port
# load set after the SPEF is timed wrongly until the SPEF is read again.
proc open_report_session {name} {
  set corner $::env(REPORT_CORNER)
  set mode [report_setting REPORT_MODE func]
  set sdc constraints/${::design}_$mode.sdc
  if {![file exists $sdc]} {
    report_stop $name "no constraints for mode $mode ($sdc)"
  }
  read_report_views $name $corner
  load_report_parasitics $name
  set ::clock_tree_built 1
  read_sdc $sdc
  load_report_parasitics $name
  puts "$name: $mode mode from $sdc, $::report_parasitics parasitics"

  # Time the design once, so that arrivals can be read from the graph
  report_worst_slack -max -digits 3
  return [list $corner $mode]
}

# Find each clock port's tree
# Walks from every clock port through buffers, inverters and clock gates to
# the register and SRAM clock pins. Returns the port of every pin reached and
# the cells of each tree.
proc clock_trees {name} {
  set domains {}
  set cells {}
  foreach port $::report_ports {
    dict set cells $port {}
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      report_stop $name "clock port $port drives no net"
    }
    set pending [get_nets -quiet [[$bterm getNet] getName]]
    if {[llength $pending] == 0} {
      report_stop $name "clock port $port drives no net"
    }
    set visited {}
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      set net_name [get_full_name $net]
      if {[dict exists $visited $net_name]} {
        continue
      }
      dict set visited $net_name 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        dict set domains [get_full_name $pin] $port
        if {[get_property $pin is_register_clock]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]] > 0} {
          puts "$name: note $port reaches [get_full_name $pin], which is not a clock pin"
          continue
        }
        dict lappend cells $port $inst
        foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
          lappend pending {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return [list $domains $cells]
}

# Fail on a clock port that drives its registers without a tree
proc require_clock_trees {name cells} {
  foreach port $::report_ports {
    set buffers 0
    foreach inst [dict get $cells $port] {
      set master [get_lib_cells -of_objects $inst]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        incr buffers
      }
    }
    if {$buffers == 0} {
      report_stop $name "$port has no clock tree in $::report_db"
    }
    puts "$name: $port tree has $buffers buffers and inverters, [llength [dict get $cells $port]] cells"
  }
}

# Run one session for each corner and mode
# Each session loads one corner only, because OpenSTA mixes corners that
# share a session. The figures of a session go to PARTS/MODE_CORNER.txt.
proc run_report_sessions {name script parts} {
  if {![file exists $::report_db]} {
    report_stop $name "no database $::report_db"
  }
  file mkdir $parts
  foreach old [glob -nocomplain $parts/*.txt $parts/*.log] {
    file delete $old
  }
  if {$::report_parasitics eq "extracted"} {
    ensure_report_spef $name
  }
  set failed {}
  foreach mode $::report_modes {
    foreach corner $::report_corners {
      puts "$name: session $mode $corner"
      set ::env(REPORT_MODE) $mode
      set ::env(REPORT_CORNER) $corner
      set log $parts/${mode}_$corner.log
      if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
          -threads $::env(THREADS) $script |& tee $log >@ stdout}]} {
        puts "$name: session $mode $corner stopped, see $log"
        lappend failed "${mode}_$corner ([failure_reason $name $log])"
      } elseif {![file exists $parts/${mode}_$corner.txt]} {
        puts "$name: session $mode $corner left no figures"
        lappend failed "${mode}_$corner"
      }
    }
  }
  unset ::env(REPORT_MODE) ::env(REPORT_CORNER)
  return $failed
}

# Find why a session stopped in its log
proc failure_reason {name log} {
  set reason "see $log"
  if {![file exists $log]} {
    return $reason
  }
  set handle [open $log]
  regexp -line "^$name: FAIL (.*)\$" [read $handle] -> reason
  close $handle
  return $reason
}

# Extract the database unless its SPEF is newer, for every corner's RC corner
# The check is by file date, so a SPEF copied in by hand is taken as it is.
proc ensure_report_spef {name} {
  set wanted {}
  foreach corner $::report_corners {
    set spef [corner_spef $corner]
    if {[lsearch -exact $wanted $spef] < 0} {
      lappend wanted $spef [expr {$::report_rc eq "corners" ? [dict get $::rc_of_corner $corner] : ""}]
    }
  }
  foreach {spef rc} $wanted {
    if {[file exists $spef] && [file mtime $spef] >= [file mtime $::report_db]} {
      puts "$name: parasitics from $spef"
      continue
    }
    if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
      report_stop $name "REPORT_SPEF $spef is missing or older than $::report_db"
    }
    puts "$name: extracting $::report_db to $spef"
    set log $::build/reports/extract[expr {$rc eq "" ? "" : "_$rc"}].log
    if {[catch {exec env QT_QPA_PLATFORM=offscreen REPORT_SPEF=$spef REPORT_EXTRACT_RC=$rc \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) scripts/extract.tcl \
        |& tee $log >@ stdout}]} {
      report_stop $name "extraction: [failure_reason extract $log]"
    }
  }
}

# Read back the figures of one session
proc read_report_part {file} {
  set handle [open $file]
  set rows [split [string trim [read $handle]] "\n"]
  close $handle
  return $rows
}

# Check a figure read back from a session
proc report_number {name text} {
  if {![string is double -strict $text]} {
    report_stop $name "unparsed figure '$text'"
  }
  return $text
}

# Start a report with its inputs
proc report_header {title} {
  set lines [list $title ""]
  lappend lines "Database: $::report_db"
  if {$::report_parasitics eq "placement"} {
    lappend lines "Parasitics: placement estimate (estimate_parasitics -placement), for development only"
  } elseif {$::report_rc eq "corners"} {
    lappend lines "Parasitics: OpenRCX extraction with the kit's rules of each corner's RC corner (max at ss, nom at tt,"
    lappend lines "  min at ff) and its contact resistances, as sign-off extracts: [file rootname $::report_spef_base]_RC.spef"
  } else {
    lappend lines "Parasitics: OpenRCX extraction, $::report_spef_base"
  }
  lappend lines "Corners: $::report_corners, one session each, cells from sky130_fd_sc_hd__CORNER.lib"
  lappend lines "SRAMs: typical Liberty at every corner, so figures at SRAM pins are estimates"
  lappend lines "Modes: $::report_modes"
  return $lines
}

# Extract the parasitics of a routed database
# Run alone, this file writes the SPEF that the report sessions read.
if {![info exists report_name]} {
  puts "extract: $report_db"
  if {![file exists $report_db]} {
    report_stop extract "no database $report_db"
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(VIEW_DIR)/$macro.lef
  }
  read_liberty $::env(SLOW_LIB)
  foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(VIEW_DIR)/$macro.lib
  }
  read_db $report_db

  # Refuse a database without routed wires
  set routed 0
  set signals 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr signals
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  puts "extract: $routed of $signals signal nets routed"
  if {$routed == 0} {
    report_stop extract "$report_db has no routed nets; use REPORT_PARASITICS=placement before routing"
  }

  # Extract and write the SPEF
  # The SPEF is written under another name first, so that a failed run never
  # leaves one that looks newer than the database. REPORT_EXTRACT_RC names
  # the kit's RC corner; left empty, the platform's nominal rules serve.
  set rc [report_setting REPORT_EXTRACT_RC ""]
  if {$rc eq ""} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::env(ECO_CUT_OHMS) {
      [$tech findLayer $layer] setResistance $ohms
    }
    set rules [format $::env(ECO_RCX_RULES) $rc]
    if {![file exists $rules]} {
      report_stop extract "no rules file $rules"
    }
    define_process_corner -ext_model_index 0 $rc
    extract_parasitics -ext_model_file $rules
    puts "extract: $rc RC corner from [file tail $rules]"
  }
  file mkdir [file dirname $report_spef]
  write_spef $report_spef.part
  if {![file exists $report_spef.part]} {
    report_stop extract "write_spef wrote no $report_spef.part"
  }
  file rename -force $report_spef.part $report_spef
  puts "extract: wrote $report_spef ([file size $report_spef] bytes)"
  puts "extract: PASS"
}
