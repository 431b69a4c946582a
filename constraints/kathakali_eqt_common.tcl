# Drivers, derates and limits

# Drive clocks from a clock buffer and every other input from a mid-size buffer
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_smp clk_fab clk_ts}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays take a wider derate at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# The SRAM address and mask pins ask for 0.04 ns, which no cell can drive.
# Hold every pin, those included, to the SRAM's own limit on its other inputs.
set_max_transition 0.5 [current_design]
