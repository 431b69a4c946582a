# Legalization for CI
source flow/common.tcl

open_stage global_place
set_cell_rules

# Legalize without repair
# The halo and floorplan checks need cells on legal sites only, so CI skips
# the port buffers and the slew repair of flow/detail_place.tcl.
set_placement_padding -masters $::env(SYNTH_TIE) -left $::env(PLACE_TIE_PADDING) -right $::env(PLACE_TIE_PADDING)
detailed_placement
check_placement -verbose

save_stage ci_place
