# Kathakali-EQT

Kathakali-EQT is the DOCSIS 3.1 upstream burst timing and equalizer training engine of one
OFDMA channel: bins from the FFT cross into the core clock, are tagged from the MAP processor's
burst map, and are equalized, sliced and LMS-trained by two lanes in step, one bin per lane per
81.92 MHz cycle. Preamble bins train the one-tap weights and give per-burst timing, frequency,
power and MER reports. It is a flat block, `kathakali_eqt`, on sky130hd with four clocks, nine
SRAM macros and eight scan chains.

![placed layout](runs/place.png)

**Status: not signed off.** The design is placed, clock-tree built and globally routed at
full size; its detailed route, GDS and whole sign-off run had not finished when these figures
were committed (see "What is closed and what is open"). Placement and clock-tree figures below come
from the build of commit ebc0931's RTL with the flow of commit a7a57c4 (`runs/06_full_pass.rst`);
routed-trial figures come from the older placed database of 8e395c0 (`runs/05_clock_tree_trials.rst`);
bench, coverage and mutants come from a signoff run on a7a57c4.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| setup at ss_100C_1v60 | WNS >= 0 | placed: clk_core +0.052, clk_smp +3.698, clk_fab +0.340, clk_ts +43.09 ns (ideal clocks); after the tree: clk_core -1.210, clk_fab -1.368 ns; routed: not yet | runs/06 |
| hold at ss, tt and ff in func and shift | >= 0 | after the tree (placement parasitics): >= +0.099 ns func, +0.100 ns shift; routed: not yet | runs/06 |
| throughput | >= 163.8 M bins/s | 163.84 | bench workload, signoff on a7a57c4 |
| latency, FIFO read to demapper | <= 12 cycles | 11 | bench workload, signoff on a7a57c4 |
| skew in each domain | <= 0.6 ns | trial tree: clk_core 2.08 ns at ss before leaf padding; routed: not yet | runs/05, scripts/clock_report.tcl |
| insertion delay | <= 3.5 ns core/fab, 3.0 ns smp/ts | mean at ss after the tree: clk_core 5.95, clk_fab 5.86, clk_smp 2.27, clk_ts 0.78 ns | runs/06 |
| hold buffers and delay cells | <= 8% of cell area | trial tree: 1.25%; full pass: 2,814 hold cells before routing, share not yet measured | runs/05, runs/06 |
| static IR drop | <= 3% per rail | not measured | |
| global route overflow | 0 | 119 edges (first full route) | runs/06 |
| utilization at the floorplan | 45% | 44.97% | runs/06 |
| outline | 5:1 | 5721.48 x 1145.12 um at the frozen netlist | runs/06 |
| cells as placed | about 38,000 (plan estimate) | about 100,000 | runs/06 |
| synthesized cells | <= 114,000 (1.5 x 76,000) | 86,878 | runs/06 |
| RTL coverage | >= 90% lines and branches | passes (signoff coverage) | signoff on a7a57c4 |
| mutants | >= 85% of 30, >= 70% of 20 control | passes (27 of 30, 20 of 20) | signoff on a7a57c4 |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) with the review findings answered
  (`doc/design_review.rst`).
- The bit-exact reference model and its generated cases; the full RTL with all nine SRAMs.
- The self-checking testbench (eleven runs), coverage and mutants, all passing on a7a57c4;
  `make ci` runs the coverage check at its 90% bar.
- Constraints for func and shift, `design.json` and the sign-off configuration, with the
  supply feed points at the strap ends.
- The flow from synthesis to GDS, one script per stage (`doc/implementation.rst`): clock trees
  with the SRAM clock pins on the register leaves, shift-mode hold repair, global and detailed
  routing with antenna repair, an ECO stage on extracted parasitics, fill, stream-out and
  hand-off views. On the older trial database it routed to 0 markers, and the sign-off
  routing, LVS, grid, placement and macro checks passed (`runs/05`).
- The project's own checks (`make own_checks`): scan flush, four-state reset check, clock
  insertion and skew, hold by domain pair and SRAM pin, and the hold-buffer share.

Open, each also in `signoff/pending`:

- The routed database, GDS and whole sign-off run of the current design.
- Clock insertion is far over its limit at the slow corner (5.9 ns against 3.5 ns for
  clk_core): the stock tree builder needs 8 or more clkbuf_16 stages of about 0.45 ns each
  across the 5.7 mm strip. Review finding R21 asked for a designed trunk from the centre, which
  is not built yet. With 5% on-chip variation the long tree also costs port paths about 0.6 ns.
- Setup after the tree misses by 1.2 ns on port paths into the map loader and on the FIFO head
  into the AHB port-1 select; hold repair put delay cells on input ports.
- The global route leaves 119 overflowed edges between the report SRAMs and the west
  coefficient bank.
- Global placement takes about an hour, so `make ci` takes over an hour against its 20-minute aim.

## RTL freeze

The RTL is frozen at commit ebc0931. Every later change under `rtl/` names, in its commit
message, the report, review finding or failing test that calls for it. The change that the
tree-stage timing pointed to, a shorter path from the FIFO head through the classifier into the
AHB port-1 select, is not made. Every path met setup after placement with ideal clocks (+0.052 ns
worst, on clk_core), and that path's miss after the tree comes with a tree 2.4 ns over its
insertion limit. If it still misses on a tree within its limits, the change follows with that
report as its reason.

The outline for 45% utilization at the frozen netlist is 5721.48 x 1145.12 um (5:1): 86,878
synthesized cells, 600,463 um2 of standard cells and 2,279,368 um2 of macros, 44.97% of the
core, with core margins of 10.12 um (west and east) and 10.88 um (north and south) (`runs/06`).
It joins the limits when the lock takes it.

## Using the repository

You need the tools installed on this machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off and is not part of this repository. The PDK is sky130A under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the model's self-checks, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement with scan stitching, detailed placement and the slow-corner timing report |
| `make gds` | every stage on to the routed, filled database and `final.gds` |
| `make signoff` | every stage, the whole sign-off run, then `make own_checks` |
| `make handoff` | SPEF and Liberty timing models for each corner and mode |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `signoff run signoff/kathakali_eqt.toml` | the whole sign-off run |

`build/` holds every output and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, map format, lane pipeline, reports and
  clocking.
- `doc/interface.rst`: ports, registers, address map, collisions and resets.
- `doc/floorplan.rst` and `doc/constraints.rst`: the floorplan and the constraints by mode.
- `doc/implementation.rst`: clock trees, routing, ECO, fill and stream-out.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst` and `model/README.rst`: the bench's runs and the model.
- `runs/`: the table of runs and a record of each run that decided something.
