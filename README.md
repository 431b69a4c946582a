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
were committed (see "What is closed and what is open"). Placement figures come from the build
of commit ebc0931's RTL with the flow of commit a7a57c4 (`runs/06_full_pass.rst`); clock-tree
and global-route figures come from the same placed database with the designed trunks of
commit 35fe025 and the global-route repairs of 4b6936a (`runs/07_designed_trunk.rst`); routed-trial figures come from the older placed
database of 8e395c0 (`runs/05_clock_tree_trials.rst`); bench, coverage and mutants come from a
signoff run on a7a57c4.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| setup at ss_100C_1v60 | WNS >= 0 | placed: clk_core +0.052, clk_smp +3.698, clk_fab +0.340, clk_ts +43.09 ns (ideal clocks); after the tree: clk_core -0.009 (1 endpoint), clk_fab +0.044 ns; routed: not yet | runs/06, runs/07 |
| hold at ss, tt and ff in func and shift | >= 0 | after the tree (placement parasitics, ss and ff): >= +0.100 ns func, +0.100 ns shift; routed: not yet | runs/07 |
| throughput | >= 163.8 M bins/s | 163.84 | bench workload, signoff on a7a57c4 |
| latency, FIFO read to demapper | <= 12 cycles | 11 | bench workload, signoff on a7a57c4 |
| skew in each domain | <= 0.6 ns | after the tree at ss: clk_core 0.385, clk_fab 0.439, clk_smp 0.214, clk_ts 0.029 ns (placement parasitics); routed: not yet | runs/07, scripts/clock_report.tcl |
| insertion delay | <= 3.5 ns core/fab, 3.0 ns smp/ts | latest register at ss after the tree: clk_core 3.236, clk_fab 3.294, clk_smp 2.410, clk_ts 0.772 ns (placement parasitics); routed: not yet | runs/07 |
| hold buffers and delay cells | <= 8% of cell area | 103 hold cells at the tree and 278 in shift, share not yet measured on the routed design | runs/07 |
| static IR drop | <= 3% per rail | not measured | |
| global route overflow | 0 | 85 edges with the designed trunks (119 with the stock tree) | runs/06, runs/07 |
| utilization at the floorplan | 45% | 44.97% | runs/06 |
| outline | 5:1 | 5721.48 x 1145.12 um at the frozen netlist | runs/06 |
| cells as placed | about 38,000 (plan estimate) | about 100,000 | runs/06 |
| synthesized cells | <= 114,000 (1.5 x 76,000) | 86,878 | runs/06 |
| RTL coverage | >= 90% lines and branches | passes (signoff coverage) | signoff on a7a57c4 |
| mutants | >= 85% of 30, >= 70% of 20 control | passes (28 of 30, 20 of 20) | signoff --only sources on 9715687 RTL with the bench of 509b0ca (`runs/03`) |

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
- Clock trees: the designed trunks (review finding R21) meet insertion and skew after the
  tree with placement parasitics, but not on global-route parasitics (clk_core 3.954 ns
  latest, 1.386 ns spread at ss), because their 700 um hops are routed on low layers
  (`runs/07`). The root padding
  of clk_ts in shift (review finding R7) is not built: clk_ts arrives 2.3 ns before the clk_core
  mean at ss.
- Setup after the tree misses by 9 ps on one path from the timestamp unit at the east edge to
  the classifier in the west. On global-route parasitics a trial gave -2.290 ns on clk_core
  (39 endpoints), -1.411 ns on clk_fab and -0.285 ns of hold on 272 clk_core endpoints: a
  long enable net behind a clock gate, clock gates on the trunk taps arriving 0.8 ns before
  their registers, and the FIFO head into the AHB port-1 select (`runs/07`).
- The antenna repair at global route stays in the router's rerouting for over an hour after
  inserting 2,278 diodes (`runs/07`), so the detailed route, GDS and sign-off run were not
  reached again.
- The global route leaves 85 overflowed edges, in the passage beside report_ram1 over the west
  coefficient bank and in the south channel beside lane 0 (`runs/07`). Moving the report SRAMs
  to the south row cleared both in a trial, but changes the planned floorplan.
- Timing-weighted global placement takes one to two hours on the full design (3,664 s in run 06,
  7,400 s in run 07). CI therefore places without timing weights.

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
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the model's self-checks, the flow through detailed placement (global placement without timing weights, `flow/ci_global_place.tcl`), `signoff run --early` on the placed database and the floorplan check |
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
