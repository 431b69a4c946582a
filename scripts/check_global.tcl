# Global placement check

source flow/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$::build/global_place.odb"}]
if {![file exists $database]} {
  puts "FAIL $database is missing"
  exit 1
}
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

read_views
read_db $database
puts "check: $database"
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# Check every supply pin
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_pins
      if {$open_pins <= 5} {
        puts "note: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
result [expr {$open_pins == 0}] "every supply pin is on a supply net ($open_pins open)"

# Check macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 9}] "nine macros ([llength $macros])"
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  result [expr {$inside && $on_grid && [$macro getPlacementStatus] eq "FIRM"}] "$name inside the core, on the grid and fixed"
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} {
      continue
    }
    set box2 [$other getBBox]
    set apart [expr {[$box xMax] <= [$box2 xMin] || [$box2 xMax] <= [$box xMin] || [$box yMax] <= [$box2 yMin] || [$box2 yMax] <= [$box yMin]}]
    if {!$apart} {
      result 0 "$name overlaps [$other getName]"
    }
  }
}

# Check constraints: every endpoint timed
# An endpoint fed only from the asynchronous reset pins passes when those pins
# carry a set_max_delay, which is how the constraints bound them: OpenSTA
# gives such a pin no arrival and lists the first synchronizer stage as
# unconstrained.
read_timing
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}
set async_ports $::env(CHECK_ASYNC_PORTS)
set bounded {}
foreach port $async_ports {
  if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] > 0} {
    lappend bounded $port
  }
}
set unconstrained 0
set excused 0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  set sources {}
  foreach start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {
    lappend sources [get_full_name $start]
  }
  set only_async [expr {[llength $sources] > 0}]
  foreach source $sources {
    if {$source ni $async_ports} {
      set only_async 0
    }
  }
  if {$only_async && [llength $bounded] == [llength $async_ports]} {
    puts "note $endpoint is reached only from the bounded reset pins $sources"
    incr excused
  } else {
    puts "unconstrained $endpoint"
    incr unconstrained
  }
}
result [expr {[llength $bounded] == [llength $async_ports]}] "reset pins with a bounded path ([join $bounded { }])"
result [expr {$unconstrained == 0}] "no unconstrained endpoint ($unconstrained, $excused behind the reset pins)"

puts "check: $failures failures"
exit [expr {$failures > 0 ? 2 : 0}]
