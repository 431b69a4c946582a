# Kathakali-EQT: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 9.765625

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.20703125
uncertainty_ns = [0.05, 0.3662109375]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.29296875]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 24.4140625
uncertainty_ns = [0.05, 0.732421875]

[[timing.clock]]
name = ["clk_ts"]
modes = ["func"]
period_ns = 97.65625
uncertainty_ns = [0.05, 2.9296875]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["clk_core", "clk_smp", "clk_fab", "clk_ts"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["rst_*"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["dm_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["ts_sync"]
modes = ["func"]
input_ns = [0.0, 45.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_throughput_mbins"
min = 163.8

# Outline fixed at RTL freeze: 5721.48 x 1145.12 um (5:1) from 45% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 6551781.2
