# Kathakali-EQT sign-off
include = ["signoff/kathakali_eqt.limits.toml", "signoff/kathakali_eqt.power.toml"]
design = "design.json"
patience = 2

# clk_fab rises on every other clk_core edge from the same root
related_clocks = [["clk_core", "clk_fab"]]

# The build folder, which a trial run may name with -D build=NAME
[vars]
build = "kathakali_eqt"

[files]
synth = "build/$build/synth.v"
odb = "build/$build/final.odb"
gds = "build/$build/final.gds"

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
lef = "build/$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
