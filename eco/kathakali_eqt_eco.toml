# Kathakali-EQT release 1.2 sign-off: the error interrupt as an ECO on release 1.1
include = ["signoff/kathakali_eqt.limits.toml", "signoff/kathakali_eqt.power.toml"]
design = "build/$eco/design.json"
patience = 2

# clk_fab rises on every other clk_core edge from the same root
related_clocks = [["clk_core", "clk_fab"]]

# The ECO's build folder and release 1.1's, which a trial run may name with -D eco=NAME -D base=NAME
# 'make eco_sources' writes the patched sources and their design description
# there, 'make eco' the netlist and the layout.
[vars]
eco = "kathakali_eqt_eco"
base = "kathakali_eqt"

[files]
synth = "build/$eco/synth.v"
odb = "build/$eco/final.odb"
gds = "build/$eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kathakali_eqt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kathakali_eqt_shift.sdc"]

# SRAMs
# The flow builds with run-time copies of the kit LEFs that give every input pin a gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/$base/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/$base/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_ram*addr0", "*u_ram*addr1", "*u_ram*wmask0"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, below what any sky130 cell drives, so these pins are held to the SDC's 0.5 ns"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and is sampled on both edges by the two synchronizing stages of the reset_sync_clocked of its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_ts_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the two-stage reset_sync of its own clock"

# Synthesis merges the top bit of each Gray count with that of its binary count, so that bit
# crosses under the binary register's name.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.write_binary[4]"]
reason = "the ingress FIFO's write pointer in Gray code, into a two-stage sync_cell on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_gray[*]_reg", "u_ingress.read_binary[4]_reg"]
reason = "the ingress FIFO's read pointer in Gray code, into a two-stage sync_cell on clk_smp"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_live", "u_ingress.read_live"]
reason = "the FIFO's four-phase flush handshake flags, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.row_block*entry"]
reason = "FIFO rows written on clk_smp, read on clk_core only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp.count_gray", "u_timestamp.count[31]", "u_timestamp.count_valid"]
reason = "the timestamp's Gray count and its valid flag, each into a two-stage sync_cell on clk_core"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sky130_fd_sc_hd__dlxtn lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every AHB access is a word at a word-aligned address, and htrans[1] alone marks a transfer, since SEQ and NONSEQ are handled alike"

# Frozen: release 1.1's final database
[frozen]
start = "build/$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ahb._1675_", "u_ahb._1676_", "u_ahb._1677_", "u_ahb._1678_", "u_ahb._1680_", "u_ahb._1681_",
  "u_ahb._1682_", "u_ahb._1683_", "u_ahb._1684_", "u_ahb._1685_", "u_ahb._1686_", "u_ahb._1687_",
  "u_ahb._1688_", "u_ahb._2121_", "u_ahb._2122_", "u_ahb._2123_", "u_ahb.place49259",
  "u_ahb.place50089", "u_ahb.place52368", "place50082", "wire64850",
  "u_ahb.irq_enable[2]_reg",
]
reason = "the ECO sweeps the gates and repair buffers that only the old data cones of u_ahb/ahb_hrdata[2]_reg and u_ahb/ahb_irq_reg read (21 cells, eco/apply.tcl), and the new register u_ahb/irq_enable[2]_reg joins the clk_fab tree at the leaf of its chain neighbour u_ahb/irq_enable[1]_reg"

# Targets of the change, estimated before the first ECO run
# 65 copied gates and one new register, up to 10 antenna diodes, and up to two
# fill cells replaced around each new cell, so at most 210 added. The old cones
# of the two changed registers leave at most 20 gates unread, with the same fill,
# so at most 160 removed. Every other cell is locked while the new ones are
# legalized, so none moves. About 115 nets have a new or lost pin, and the
# detailed router may rip up as many neighbours again.
[[goal]]
figure = "cells_added"
max = 210

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
