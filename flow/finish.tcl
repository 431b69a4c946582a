# Fill, final database and hand-off views
source flow/common.tcl

open_stage skew corners
read_built_timing

# Fill the rows
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose

# Connect every cell, taps and fill included, to the supplies
global_connect

# Keep net and instance names apart
# Verilog puts nets and instances in one name space, and the designed trunks
# name a buffer and the net that it drives alike (clk_core_gate_e1), which
# the readers of the final netlist refuse. Such a net takes a suffix.
set block [ord::get_db_block]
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
puts "final: $renamed nets renamed apart from instances of the same name"

save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
write_sdc $build/final.sdc

# Abstract for the chip level
write_abstract_lef -bloat_occupied_layers $build/final.lef

# Draw the routed layout without taps, fill and supply straps
save_image -width $::env(PLACE_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} -display_option {{Misc/Scale bar} true} $build/final.png
