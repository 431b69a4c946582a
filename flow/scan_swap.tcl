# Scan flop swap
source flow/common.tcl

open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Swap every flop for its scan twin
# The twin has the same name with an s in front (dfxtp_1 to sdfxtp_1), and
# keeps the name, position and connections of the flop it replaces. Scan data
# stays open until stitching, which follows placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> flop]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }

  # Record the flop
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # Replace it
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped for scan flops"
if {[llength $kept] > 0} {
  error "scan: no scan twin for [join $kept {, }]"
}

save_stage scan
