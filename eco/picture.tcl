# Picture of the changed area
source flow/common.tcl
package require json

set eco_build $::env(PATCH_BUILD)
read_views
read_db $eco_build/final.odb
set block [ord::get_db_block]

# Find the new cells
set file [open $eco_build/eco_cones.json]
set cones [json::json2dict [read $file]]
close $file
set names [lmap cell [dict get $cones cells] {dict get $cell name}]
foreach register [dict get $cones registers] {
  if {[dict get $register new]} {
    lappend names [dict get $register name]
  }
}
set cells {}
foreach name $names {
  set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$inst eq "NULL"} {
    error "picture: no cell $name in the ECO database"
  }
  lappend cells $inst
}

# Frame the new cells with a margin
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set ::unit $unit
set boxes [lmap inst $cells {$inst getBBox}]
set x_low [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($unit) - 20}]
set y_low [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($unit) - 20}]
set x_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($unit) + 20}]
set y_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($unit) + 20}]
puts [format "picture: %d new cells in %.1f %.1f to %.1f %.1f um" [llength $cells] $x_low $y_low $x_high $y_high]

# Draw the area as SVG
# The cells of the area in grey, the new cells filled, and the routed wires of
# every net that a new cell touches, coloured by layer. The viewer of the flow
# draws no selection without a display, so the picture is drawn here.
set scale [expr {1400.0 / ($x_high - $x_low)}]
set width 1400
set height [expr {round(($y_high - $y_low) * $scale) + 40}]
proc px {x} {
  return [format %.1f [expr {($x / double($::unit) - $::x_low) * $::scale}]]
}
proc py {y} {
  return [format %.1f [expr {($::y_high - $y / double($::unit)) * $::scale}]]
}
set svg [open $eco_build/eco_area.svg w]
puts $svg "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$height\">"
puts $svg "<rect width=\"$width\" height=\"$height\" fill=\"white\"/>"

# Cells of the area
set area [odb::Rect x [expr {round($x_low * $unit)}] [expr {round($y_low * $unit)}] \
  [expr {round($x_high * $unit)}] [expr {round($y_high * $unit)}]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < [$area xMin] || [$box xMin] > [$area xMax] || [$box yMax] < [$area yMin] || [$box yMin] > [$area yMax]} {
    continue
  }
  if {[lsearch -exact $cells $inst] >= 0} {
    continue
  }
  set fill [expr {[string match "FILLER_*" [$inst getName]] ? "#f4f4f4" : "#d8d8d8"}]
  puts $svg "<rect x=\"[px [$box xMin]]\" y=\"[py [$box yMax]]\" width=\"[format %.1f [expr {[$box getDX] / double($unit) * $scale}]]\"\
    height=\"[format %.1f [expr {[$box getDY] / double($unit) * $scale}]]\" fill=\"$fill\" stroke=\"#b0b0b0\" stroke-width=\"0.5\"/>"
}

# Routed wires of the new cells' nets
set colours {met1 #3060e0 met2 #e03030 met3 #20a040 met4 #e09000 met5 #9030c0 li1 #808080}
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {$last ne "" && $last ne $point} {
        set colour [expr {[dict exists $colours $layer] ? [dict get $colours $layer] : "#000000"}]
        set x0 [px [lindex $last 0]]
        set x1 [px [lindex $point 0]]
        set y0 [py [lindex $last 1]]
        set y1 [py [lindex $point 1]]
        puts $svg "<rect x=\"[expr {min($x0, $x1) - 1}]\" y=\"[expr {min($y0, $y1) - 1}]\"\
          width=\"[expr {abs($x1 - $x0) + 2}]\" height=\"[expr {abs($y1 - $y0) + 2}]\" fill=\"$colour\"/>"
      }
      set last $point
    }
  }
}

# New cells on top
foreach inst $cells {
  set box [$inst getBBox]
  puts $svg "<rect x=\"[px [$box xMin]]\" y=\"[py [$box yMax]]\" width=\"[format %.1f [expr {[$box getDX] / double($unit) * $scale}]]\"\
    height=\"[format %.1f [expr {[$box getDY] / double($unit) * $scale}]]\" fill=\"#ff6a00\" fill-opacity=\"0.85\" stroke=\"black\" stroke-width=\"1\"/>"
}

# Scale bar and key
set bar [expr {50 * $scale}]
set base [expr {$height - 15}]
puts $svg "<line x1=\"20\" y1=\"$base\" x2=\"[expr {20 + $bar}]\" y2=\"$base\" stroke=\"black\" stroke-width=\"3\"/>"
puts $svg "<text x=\"20\" y=\"[expr {$base - 6}]\" font-family=\"DejaVu Sans\" font-size=\"14\">50 um</text>"
set key_x [expr {40 + $bar}]
foreach {layer colour} $colours {
  if {$layer eq "li1"} {
    continue
  }
  puts $svg "<text x=\"$key_x\" y=\"[expr {$base + 4}]\" font-family=\"DejaVu Sans\" font-size=\"14\" fill=\"$colour\">$layer</text>"
  set key_x [expr {$key_x + 60}]
}
puts $svg "<text x=\"$key_x\" y=\"[expr {$base + 4}]\" font-family=\"DejaVu Sans\" font-size=\"14\" fill=\"#ff6a00\">new cells</text>"
puts $svg "</svg>"
close $svg
puts "picture: [dict size $nets] nets drawn, wrote $eco_build/eco_area.svg"
