# Global placement
source flow/common.tcl

open_stage scan
read_timing
set_cell_rules

# Place for timing at the slow corner
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Spread tie cells to their loads
# Every tie output gets its own conb_1 beside its load, which avoids long
# constant nets across the lanes.
repair_tie_fanout -separation 5 $::env(SYNTH_TIE)/HI
repair_tie_fanout -separation 5 $::env(SYNTH_TIE)/LO

# Stitch the chains by location
source flow/scan_stitch.tcl

save_stage global_place
