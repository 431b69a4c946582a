# Kathakali-EQT scan shift mode

# Tester clock on all four clock ports
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_smp clk_fab clk_ts}]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Hold test_mode at 1, since the tester owns the resets and reads scan_out in shift
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en at 1, since every scan register takes its scan input in shift
set_case_analysis 1 [get_ports scan_en]

# Loads
set_load 0.020 [all_outputs]

source [file join [file dirname [info script]] kathakali_eqt_common.tcl]
source /opt/signoff/sdc.tcl

# Every data port against the tester clock
set outside [at_mean_arrival clk_scan]
set inputs [get_ports {fft_valid fft_i fft_q fft_index dm_ready map_valid map_data
    ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ts_sync scan_in}]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# In test mode the reset pins bypass their synchronizers and reach every register, as an
# asynchronous clear or, in clk_fab and at the clk_core ports and SRAM controls, as data that the
# scan enable leaves unselected. The tester holds them while it shifts. Bound their delay like any
# asynchronous input.
set_max_delay -ignore_clock_latency 9.765625 -from [get_ports {rst_core_n rst_smp_n rst_fab_n rst_ts_n}]
# Cut hold on the raw resets, which the tester holds while it shifts
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_fab_n rst_ts_n}]
