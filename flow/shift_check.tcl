# Scan-shift hold on a routed, extracted database
# Runs in a session of its own, since a session holds one set of constraints:
# the ECO repairs in the functional constraints, and shift measures the data
# ports from the mean clock arrival of all four trees, which lies earlier than
# the clk_core mean that the functional constraints take. Two map_data inputs
# into the map loader's start register missed hold in shift by 0.040 ns at ff
# after the ECO of run 14, while functional hold passed everywhere.
# Writes CHECK_OUT: one line per endpoint whose hold slack at either corner is
# below ECO_SHIFT_HOLD_MARGIN, with its worst slack.
source flow/common.tcl

read_views corners
read_db $::env(CHECK_DB)
puts "flow: opened $::env(CHECK_DB)"
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
puts "flow: constraints from $::env(SHIFT_SDC)"
read_spef -corner slow $::env(CHECK_SPEF_MAX)
read_spef -corner fast $::env(CHECK_SPEF_MIN)

set worst {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_SHIFT_HOLD_MARGIN) \
                -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
    dict set worst $pin $slack
  }
}
set out [open $::env(CHECK_OUT) w]
dict for {pin slack} $worst {
  puts $out [list $pin $slack]
}
close $out
puts "shift_check: [dict size $worst] endpoints below $::env(ECO_SHIFT_HOLD_MARGIN) ns in shift"
