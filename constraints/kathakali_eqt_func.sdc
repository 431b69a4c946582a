# Kathakali-EQT functional mode

# Clocks
create_clock -name clk_core -period 12.20703125 [get_ports clk_core]
create_clock -name clk_smp -period 9.765625 [get_ports clk_smp]
create_clock -name clk_fab -period 24.4140625 -waveform {0 12.20703125} [get_ports clk_fab]
create_clock -name clk_ts -period 97.65625 [get_ports clk_ts]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Setup uncertainty, 3% of each period
set_clock_uncertainty -setup 0.3662109375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.29296875 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.732421875 [get_clocks clk_fab]
set_clock_uncertainty -setup 2.9296875 [get_clocks clk_ts]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The clk_core and clk_fab ports are aligned within 0.3 ns.
# Add that to the capturing clock's uncertainty on paths between them, both ways.
set_clock_uncertainty -setup 1.032421875 -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_clock_uncertainty -setup 0.6662109375 -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Hold test_mode at 0, since functional mode uses the synchronized resets and keeps scan_out low
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0, since functional mode captures every register from its D input
set_case_analysis 0 [get_ports scan_en]
# Hold scan_in at 0, since it reaches only scan data pins, which scan_en = 0 leaves unselected
set_case_analysis 0 [get_ports scan_in]

# Loads
set_load 0.010 [get_ports {dm_valid dm_data}]
set_load 0.020 [get_ports {map_ready ahb_hreadyout ahb_hresp ahb_irq ahb_hrdata scan_out}]

source [file join [file dirname [info script]] kathakali_eqt_common.tcl]
source /opt/signoff/sdc.tcl

# FFT bins
set outside [at_mean_arrival clk_smp]
set fft_inputs [get_ports {fft_valid fft_i fft_q fft_index}]
set_input_delay {*}$outside -max 3.9 $fft_inputs
set_input_delay {*}$outside -min 0 $fft_inputs

# Demapper lanes
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 4.9 [get_ports {dm_valid dm_data}]
set_output_delay {*}$outside -min 0 [get_ports {dm_valid dm_data}]
set_input_delay {*}$outside -max 4.9 [get_ports dm_ready]
set_input_delay {*}$outside -min 0 [get_ports dm_ready]

# Burst map stream
set_input_delay {*}$outside -max 6.1 [get_ports {map_valid map_data}]
set_input_delay {*}$outside -min 0 [get_ports {map_valid map_data}]
set_output_delay {*}$outside -max 6.1 [get_ports map_ready]
set_output_delay {*}$outside -min 0 [get_ports map_ready]

# AHB-Lite slave
set outside [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata ahb_irq}]
set_input_delay {*}$outside -max 11.0 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 11.0 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Timestamp sync
set outside [at_mean_arrival clk_ts]
set_input_delay {*}$outside -max 45.0 [get_ports ts_sync]
set_input_delay {*}$outside -min 0 [get_ports ts_sync]

# The reset pins are asynchronous inputs. rst_core_n and rst_fab_n reach only the first stage of
# their reset_sync_clocked, and rst_smp_n and rst_ts_n only the two stages of their reset_sync.
# Bound their delay like a crossing, since the synchronizer, not a hold check, covers them. The
# internal resets start at the synchronizers' last registers and are timed like any other path.
set_max_delay -ignore_clock_latency 9.765625 -from [get_ports {rst_core_n rst_smp_n rst_fab_n rst_ts_n}]
# Cut hold on the reset pins, which the reset synchronizers sample or release
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_fab_n rst_ts_n}]

# clk_smp and clk_ts are asynchronous to every other clock. Their Gray pointers, Gray count, flush
# and valid flags cross through two-stage synchronizers, the FIFO words are read only after their
# pointer has crossed, and scan paths cross only at lockup latches, which matter in shift alone.
# Bound every path between unrelated clocks by one clk_smp period, without clock latency.
set_max_delay -ignore_clock_latency 9.765625 -from [get_clocks clk_smp] -to [get_clocks {clk_core clk_fab clk_ts}]
set_max_delay -ignore_clock_latency 9.765625 -from [get_clocks clk_ts] -to [get_clocks {clk_core clk_fab clk_smp}]
set_max_delay -ignore_clock_latency 9.765625 -from [get_clocks {clk_core clk_fab}] -to [get_clocks {clk_smp clk_ts}]
# Cut hold between unrelated clocks, which have no phase relation to check against
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks {clk_core clk_fab clk_ts}]
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks {clk_core clk_fab clk_smp}]
set_false_path -hold -from [get_clocks {clk_core clk_fab}] -to [get_clocks {clk_smp clk_ts}]
