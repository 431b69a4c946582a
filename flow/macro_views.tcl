# SRAM run-time views

set sram_dir $::env(SRAM_DIR)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach macro $::env(SRAM_MACROS) {
  puts "views: $macro"

  # Drop the 0.04 ns limit on address and mask pins
  # No cell meets it at the slow corner, and repair_design then stops; the SDC
  # sets the limit instead and sign-off lists the pins as macro pins.
  set channel [open [lindex [glob $sram_dir/lib/${macro}_TT_*.lib] 0]]
  set text [read $channel]
  close $channel
  set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text {} text]
  puts "views: removed $count address and mask slew limits"
  set channel [open $view_dir/$macro.lib w]
  puts -nonewline $channel $text
  close $channel

  # Give every input pin a gate area
  # The kit LEF has no antenna figures, so the router could not protect the
  # nets that end on macro pins.
  set channel [open $sram_dir/lef/$macro.lef]
  set text [read $channel]
  close $channel
  regsub {VERSION 5\.4 ;} $text {VERSION 5.7 ;} text
  regsub {NAMESCASESENSITIVE ON ;\n} $text {} text
  set count [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
  puts "views: gate area on $count input pins"
  set channel [open $view_dir/$macro.lef w]
  puts -nonewline $channel $text
  close $channel
}
