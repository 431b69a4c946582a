# Cell area and hold buffer share

set report_name area_report
source scripts/extract.tcl

set share_limit [report_setting REPORT_HOLD_SHARE_LIMIT 8]
set parts $build/reports/area_report
# Stage databases in flow order; the last is REPORT_DB
set stages [report_setting REPORT_STAGES "place cts shift_hold global_route route eco final"]
# repair_timing -hold names each buffer it inserts holdN, inside the
# hierarchy of the pin that it repairs (u_map_loader/hold43537).
set hold_pattern [report_setting REPORT_HOLD_PATTERN {(^|/)hold[0-9]+$}]
set delay_masters [report_setting REPORT_DELAY_MASTERS \
  "sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*"]
set classes {
  flop "flip-flops"
  latch "latches"
  clock_gate "clock gates"
  clock_buffer "clock tree buffers and inverters"
  hold "hold buffers and delay cells"
  buffer "other buffers and inverters"
  tie "tie cells"
  diode "antenna diodes"
  logic "logic"
}

# Sort every cell into one class
# Hold buffers and delay cells come before the clock tree, so a delay cell
# in a tree counts toward the hold share too.
proc cell_class {inst master} {
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  switch $type {
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
    CORE_ANTENNACELL { return diode }
  }
  set name [$master getName]
  if {[string match *decap* $name]} {
    return decap
  }
  foreach pattern $::delay_masters {
    if {[string match $pattern $name]} {
      return hold
    }
  }
  if {[regexp $::hold_pattern [$inst getName]]} {
    return hold
  }
  if {[dict exists $::kinds [$inst getName]]} {
    return [dict get $::kinds [$inst getName]]
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  if {$inputs == 0} {
    return tie
  }
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] > 0 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return buffer
  }
  return logic
}

# Measure one stage database
proc measure_session {} {
  set stage $::env(REPORT_STAGE)
  set corner [lindex $::report_corners 0]
  read_report_views area_report $corner
  set block [ord::get_db_block]

  # Find registers and clock tree cells
  set ::kinds {}
  foreach inst [all_registers -edge_triggered -cells] {
    dict set ::kinds [[sta::sta_to_db_inst $inst] getName] flop
  }
  foreach inst [all_registers -level_sensitive -cells] {
    dict set ::kinds [[sta::sta_to_db_inst $inst] getName] latch
  }
  lassign [clock_trees area_report] domains trees
  foreach port $::report_ports {
    foreach inst [dict get $trees $port] {
      set master [get_lib_cells -of_objects $inst]
      set kind clock_gate
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        set kind clock_buffer
      }
      dict set ::kinds [[sta::sta_to_db_inst $inst] getName] $kind
    }
  }
  puts "area_report: $stage: [dict size $::kinds] registers and clock tree cells"

  # Add up the area of each class
  set counts {}
  set areas {}
  foreach class [concat [dict keys $::classes] macro fill tap decap] {
    dict set counts $class 0
    dict set areas $class 0.0
  }
  set hold_cells {}
  set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $inst $master]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    if {$class eq "hold"} {
      lappend hold_cells [list cell [$inst getName] [$master getName] $area]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  if {$core_area <= 0} {
    report_stop area_report "core area is zero in $::report_db"
  }

  # Write the figures
  file mkdir $::parts
  set handle [open $::parts/$stage.txt w]
  puts $handle [list database $::report_db]
  puts $handle [list core $core_area]
  foreach class [dict keys $counts] {
    puts $handle [list class $class [dict get $counts $class] [dict get $areas $class]]
  }
  foreach line $hold_cells {
    puts $handle $line
  }
  close $handle
  puts "area_report: $stage: [llength $hold_cells] hold buffers and delay cells, session done"
}

# Run one session for each stage database
# A database can't be read twice in one session, so each stage runs alone.
proc run_stage_sessions {} {
  file mkdir $::parts
  foreach old [glob -nocomplain $::parts/*.txt $::parts/*.log] {
    file delete $old
  }
  set failed {}
  set final [lindex $::stages end]
  foreach stage $::stages {
    set database [expr {$stage eq $final ? $::report_db : "$::build/$stage.odb"}]
    if {![file exists $database]} {
      lappend failed "$stage (no database $database)"
      continue
    }
    puts "area_report: session $stage on $database"
    set log $::parts/$stage.log
    if {[catch {exec env REPORT_STAGE=$stage REPORT_DB=$database QT_QPA_PLATFORM=offscreen \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) scripts/area_report.tcl \
        |& tee $log >@ stdout}]} {
      lappend failed "$stage ([failure_reason area_report $log])"
    } elseif {![file exists $::parts/$stage.txt]} {
      lappend failed "$stage (no figures)"
    }
  }
  return $failed
}

# Read the figures of one stage
proc read_stage {stage} {
  set figures [dict create cells {} counts {} areas {}]
  foreach row [read_report_part $::parts/$stage.txt] {
    switch [lindex $row 0] {
      database {
        dict set figures database [lindex $row 1]
      }
      core {
        dict set figures core [report_number area_report [lindex $row 1]]
      }
      class {
        lassign $row kind class count area
        dict set figures counts $class [report_number area_report $count]
        dict set figures areas $class [report_number area_report $area]
      }
      cell {
        lassign $row kind name master area
        dict set figures cells $name [list $master [report_number area_report $area]]
      }
      default {
        report_stop area_report "unparsed line in $::parts/$stage.txt: $row"
      }
    }
  }
  foreach key {database core} {
    if {![dict exists $figures $key]} {
      report_stop area_report "no $key in $::parts/$stage.txt"
    }
  }
  set standard 0.0
  foreach {class label} $::classes {
    if {![dict exists $figures areas $class]} {
      report_stop area_report "no $class figure in $::parts/$stage.txt"
    }
    set standard [expr {$standard + [dict get $figures areas $class]}]
  }
  if {$standard <= 0} {
    report_stop area_report "no standard cells in [dict get $figures database]"
  }
  dict set figures standard $standard
  return $figures
}

# Judge the final share and list every stage
proc judge_stages {failed} {
  if {[llength $failed] > 0} {
    foreach run $failed {
      puts "area_report: session $run"
    }
    report_stop area_report "session [lindex $failed 0] failed"
  }
  set figures {}
  foreach stage $::stages {
    dict set figures $stage [read_stage $stage]
  }
  set final [dict get $figures [lindex $::stages end]]
  set counts [dict get $final counts]
  set areas [dict get $final areas]
  set standard [dict get $final standard]
  set core_area [dict get $final core]

  # Work out the final figures
  set macro_area [dict get $areas macro]
  set tap_area [dict get $areas tap]
  set fill_area [expr {[dict get $areas fill] + [dict get $areas decap]}]
  set hold_area [dict get $areas hold]
  set share [expr {100.0 * $hold_area / $standard}]
  set bare [expr {100.0 * ($standard + $macro_area) / $core_area}]
  set with_taps [expr {100.0 * ($standard + $macro_area + $tap_area) / $core_area}]
  set with_all [expr {100.0 * ($standard + $macro_area + $tap_area + $fill_area) / $core_area}]

  # Write the final classes
  set lines [list "Cell area and hold buffer share" ""]
  lappend lines "Database: [dict get $final database]"
  lappend lines "Standard cells: every cell but macros, fill, decap and taps"
  lappend lines "Hold buffers: instances named as repair_timing -hold names them ($::hold_pattern)"
  lappend lines "Delay cells: every instance of $::delay_masters"
  lappend lines ""
  lappend lines [format "%-34s %8s %12s %8s" class cells area_um2 share]
  foreach {class label} $::classes {
    set area [dict get $areas $class]
    lappend lines [format "%-34s %8d %12.1f %7.2f%%" $label [dict get $counts $class] $area \
      [expr {100.0 * $area / $standard}]]
  }
  lappend lines [format "%-34s %8d %12.1f %7.2f%%" "standard cells" \
    [tcl::mathop::+ {*}[lmap {class label} $::classes {dict get $counts $class}]] $standard 100.0]
  foreach {class label} {tap "well taps" fill "fill" decap "decap" macro "macros"} {
    lappend lines [format "%-34s %8d %12.1f" $label [dict get $counts $class] [dict get $areas $class]]
  }
  lappend lines [format "%-34s %8s %12.1f" "core" "" $core_area]

  # List the masters of the final hold cells
  set masters {}
  dict for {name entry} [dict get $final cells] {
    set kind [expr {[regexp $::hold_pattern $name] ? "hold buffer" : "delay cell"}]
    dict incr masters [list [lindex $entry 0] $kind]
  }
  lappend lines "" "Hold buffers and delay cells by master"
  foreach key [lsort [dict keys $masters]] {
    lappend lines [format "  %-40s %-12s %6d" {*}$key [dict get $masters $key]]
  }

  # Follow the hold cells through the stages
  # A cell counts as added by the first stage whose database holds its name.
  lappend lines "" "Hold buffers and delay cells by stage (added: names new in that database)"
  lappend lines [format "%-14s %7s %10s %8s %7s %10s %8s" stage cells area_um2 share added added_um2 removed]
  set rows {}
  set previous {}
  foreach stage $::stages {
    set entry [dict get $figures $stage]
    set cells [dict get $entry cells]
    set stage_area 0.0
    set added 0
    set added_area 0.0
    dict for {name cell} $cells {
      set stage_area [expr {$stage_area + [lindex $cell 1]}]
      if {![dict exists $previous $name]} {
        incr added
        set added_area [expr {$added_area + [lindex $cell 1]}]
      }
    }
    set removed 0
    dict for {name cell} $previous {
      if {![dict exists $cells $name]} {
        incr removed
      }
    }
    set stage_share [expr {100.0 * $stage_area / [dict get $entry standard]}]
    lappend lines [format "%-14s %7d %10.1f %7.2f%% %7d %10.1f %8d" $stage [dict size $cells] $stage_area \
      $stage_share $added $added_area $removed]
    lappend rows [list stage $stage [dict size $cells] [format %.1f $stage_area] [format %.1f [dict get $entry standard]] \
      [format %.3f $stage_share] $added [format %.1f $added_area] $removed]
    set previous $cells
  }
  lappend lines ""
  lappend lines [format "%-50s %7.2f%%" "Utilization, standard cells and macros" $bare]
  lappend lines [format "%-50s %7.2f%%" "Utilization, with taps" $with_taps]
  lappend lines [format "%-50s %7.2f%%" "Utilization, with taps, fill and decap" $with_all]
  lappend lines [format "%-50s %7.2f%% (limit %s%%)" "Hold buffers and delay cells, share" $share $::share_limit]
  set handle [open $::build/reports/area_report.txt w]
  foreach line $lines {
    puts $handle $line
    puts "area_report: $line"
  }
  close $handle
  puts "area_report: wrote $::build/reports/area_report.txt"

  # Keep the stage rows for the run record
  set handle [open $::parts/stages.txt w]
  foreach row $rows {
    puts $handle $row
  }
  puts $handle [list final [format %.3f $share] $::share_limit]
  close $handle

  # Judge the hold share
  if {$share > $::share_limit} {
    puts [format "area_report: FAIL hold buffers and delay cells are %.2f%% of standard-cell area (limit %s%%)" $share $::share_limit]
    exit 1
  }
  puts "area_report: PASS"
}

# Measure one stage, or run them all and judge
if {[info exists ::env(REPORT_STAGE)]} {
  measure_session
} else {
  judge_stages [run_stage_sessions]
}
