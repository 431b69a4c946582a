# Kathakali-EQT

Kathakali-EQT is the DOCSIS 3.1 upstream burst timing and equalizer training engine of one
OFDMA channel: bins from the FFT cross into the core clock, are tagged from the MAP processor's
burst map, and are equalized, sliced and LMS-trained by two lanes in step, one bin per lane per
81.92 MHz cycle. Preamble bins train the one-tap weights and give per-burst timing, frequency,
power and MER reports. It is a flat block, `kathakali_eqt`, on sky130hd with four clocks, nine
SRAM macros and eight scan chains.

![routed layout](runs/15_final.png)

**Release 1.0 is commit 6b214c2, and it is not signed off.** Its run
(`runs/13_release_1_0.rst`) took a clean checkout with an empty build folder through
`make signoff` and `make handoff`, and gave SIGNOFF FAIL with slack, clocks, electrical and
antenna open. `signoff run --release` was not run, since items are open. The release goes
ahead from that routed database, as the hand-off sheet allows, with the views of
`make handoff`.

**The latest database is run 15 (flow f26cbdf, RTL 861c634), and it is not signed off
either.** `runs/15_closure.rst` records it: the same four sign-off checks stay open, each
smaller than in run 14, and the record check failed only on the count of excepted endpoints
(3,856 against run 14's 3,860; `runs/signoff.csv` renewed from run 15 since). The figures
below are run 15's unless named:

- slack: setup -0.014 ns at ss on 2 of 23,230 endpoints (run 14: -0.098 ns on 2; release 1.0:
  -0.315 ns on 18), and hold -0.014 ns at ff in func and shift on 1 scan input of lane 0's
  output rows (run 14: -0.040 ns in shift on 2 map_data inputs, which now pass);
- clocks: clock-pin slew up to 443 ps at tt on 422 of 11,331 pins (539 ps on 495; 703 ps on
  2,144);
- electrical: slew over 0.5 ns on 313 pins at ss and 26 at tt, none at ff (564 and 49;
  2,953, 450 and 96);
- antenna: 1 net on met1 (4 nets on met5; 1 net).

Every other sign-off check passed in run 15, DRC, LVS, the rtl check, IR drop and the bench
among them. The hold miss and the antenna net came from the last step of the ECO's second
round, which made two clock gates and other drivers larger after the round's own hold repair
and left its final diode reroute unchecked; commit 153259b changes that order, and its run
from run 15's routed database has not been signed off. Of the project's own checks, the scan
flush, the four-state reset check and the hold-buffer share pass, the clock report fails only
at ss (insertion and skew of clk_core and clk_fab), and the hold report fails on the one scan
input at ff. Run 15 has no hand-off views of its own; `make handoff` builds them from any
routed database.

## Targets and measured results

Figures name their run and commit. `runs/15` is run 15 (flow f26cbdf, RTL 861c634), whose
figures `runs/signoff.csv` now records; `runs/13` is release 1.0 (flow 6b214c2, RTL 861c634).

| target | limit | measured | source |
|---|---|---|---|
| setup at ss_100C_1v60 | WNS >= 0 | func -0.014 ns (2 of 23,230 endpoints, the timestamp to the classifier's stamp across the die); shift +0.298 ns | runs/15, sign-off |
| hold at ss, tt and ff in func and shift | >= 0 | func: +0.242 ns at ss, +0.026 at tt, -0.014 at ff on 1 endpoint (the scan input of u_lane0/u_output/rows[141]); shift: the same, -0.014 ns at ff | runs/15, sign-off |
| throughput | >= 163.8 M bins/s | 163.84 | runs/15, sign-off bench |
| latency, FIFO read to demapper | <= 12 cycles | 11 | runs/15, sign-off bench |
| skew in each domain | <= 0.6 ns | at ss: clk_core 0.686, clk_fab 0.693, clk_smp 0.201, clk_ts 0.211 ns; at tt and ff every tree passes (clk_core 0.460 ns at tt) | runs/15, scripts/clock_report.tcl (each corner's RC corner) |
| insertion delay | <= 3.5 ns core/fab, 3.0 ns smp/ts | latest register at ss: clk_core 3.758, clk_fab 3.947, clk_smp 2.678, clk_ts 2.862 ns; mean clk_core 3.413 ns, as sign-off; at tt and ff every tree passes | runs/15, scripts/clock_report.tcl (each corner's RC corner) |
| port skew (sign-off) | 0.5 ns with macros | passes at ss, tt and ff in func and shift | runs/15, sign-off clocks |
| clock-pin slew at tt (sign-off) | 150 ps | 443 ps, 422 of 11,331 pins over | runs/15, sign-off clocks |
| pin slew and capacitance (sign-off) | 0.5 ns; Liberty capacitance | slew over on 313 pins at ss, 26 at tt, none at ff; capacitance passes | runs/15, sign-off electrical |
| hold buffers and delay cells | <= 8% of cell area | 0.79% at final (0.69% after the tree, 0.73% after shift repair, 0.78% from global route, 0.79% after the ECO) | runs/15, scripts/area_report.tcl |
| hold by domain pair and SRAM pin | tables in the run record | func and shift: every domain pair and SRAM pin group passes at ss, tt and ff but clk_core to clk_core at ff, 1 endpoint at -0.014 ns (of 19,501 in func and 19,185 in shift) | runs/15, scripts/hold_report.tcl (each corner's RC corner) |
| static IR drop | <= 3% per rail | 0.58% VPWR (10.5 mV) at 171.7 mW (estimate: typical-only SRAM power) | runs/15, sign-off ir |
| global route overflow | 0 | 0 (congestion map `runs/15_congestion.png`) | runs/15, global route stage |
| routing, DRC, LVS | clean | clean (density not checked by the DRC run) | runs/15, sign-off |
| antennas | none | 1 net on met1 into u_timestamp (ratio 3,746 against 400) | runs/15, sign-off |
| outline | 5:1, at most 6,551,781 um2 | 5721.48 x 1145.12 um, frozen | runs/06, sign-off goals |
| cells as placed | about 38,000 (plan estimate) | 81,359 synthesized, 108,556 placed in run 14; the plan gives each unit's synthesized count | runs/10, runs/14 |
| synthesized cells | <= 114,000 (1.5 x 76,000) | 81,359 | runs/15, sign-off size |
| RTL coverage | >= 90% lines and branches | 99.87% lines, 98.90% branches | runs/15, sign-off |
| mutants | >= 85% of 30, >= 70% of 20 control | 28 of 30, 20 of 20 | runs/15, sign-off |
| hand-off views read back | each view read in its tool; model port timing within 10 ps of the flat block at ss | PASS on release 1.0: OpenROAD reads and places the abstract and routes two chip nets to it, KLayout finds one top cell at the LEF size, OpenSTA reads all six models, the ss models agree with the flat block within 0.3 ps on 534 func and 32 shift port checks (2.1 ps on a shift hold, compared, not judged), and each resolved SDC gives the constraints' worst slack; not run on runs 14 and 15 | runs/13, make handoff_check |
| CI | about 20 minutes | 10 min 48 s in a fresh clone of 1f327f8 with an empty HOME (`.ci/run`), at low priority beside run 15's ECO; 8 min 3 s at 762b31d with the machine otherwise idle but for the own area report | `.ci/run` |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) with the review findings answered
  (`doc/design_review.rst`): the plan's review (R1 to R22), the second review (S1 to S6), the
  review of the clocked resets (C1 to C5) and of the report SRAM move (F1 to F3).
- The bit-exact reference model and its generated cases; the full RTL with all nine SRAMs;
  LANES other than 2 stops elaboration.
- The self-checking testbench (twelve runs), coverage (99.87% lines, 98.90% branches) and
  mutants (28 of 30, 20 of 20), passing in the release run's sign-off; `make ci` runs them.
- Constraints for func and shift, `design.json` and the sign-off configuration, with the
  supply feed points at the strap ends.
- The flow from synthesis to GDS, one script per stage (`doc/implementation.rst`), with the
  ECO as a scripted stage on the routed database.
- Global-route overflow: none, with timing-weighted placement, since the one read bus of
  861c634 (`runs/12` to `runs/15`).
- Routing, DRC, LVS, the rtl check, equivalence, crossings, the grid, IR drop (0.58% on VPWR at
  171.7 mW, an estimate resting on the SRAMs' typical-only power), port skew, capacitance and
  the gate-level bench: passing in run 15, as in runs 13 and 14.
- Netlist size and stage run times: 81,359 cells; release 1.0's database took about 2 h 10 min
  of stage time from an empty build folder to the end of the sign-off run, and the own checks
  20 min more (`runs/13`); run 15's stages from the clock tree to the GDS took about 109 min,
  64 of them in the ECO's two rounds, and its sign-off run 40 min (`runs/15`).
- The measured asks: the hold-buffer share by stage (`scripts/area_report.tcl`) and the hold
  report by domain pair and SRAM pin group (`scripts/hold_report.tcl`), with
  `scripts/record_tables.tcl` printing both as tables in `runs/13_release_1_0.rst`,
  `runs/14_closure.rst` and `runs/15_closure.rst`.
- The hand-off views (`make handoff`) and their readback (`make handoff_check`) on the release
  database; `doc/integration.rst` for chip integration, with release 1.0's figures.

Open, each also in `signoff/pending` with its figure and cause (run 15's figures):

- Setup: -0.014 ns at ss on 2 endpoints, the timestamp to the classifier's stamp, which crosses
  the die from the east edge on 13 wire buffers. Run 14's worst path (-0.098 ns) passes.
- Hold: -0.014 ns at ff in func and shift on the scan input of `u_lane0/u_output/rows[141]`.
  The ECO's second round made two of lane 0's output row gates larger after its own hold
  repair, which moved row 6's clock. Run 14's shift misses at the map_data inputs pass: the
  ECO now lists shift-hold endpoints in a session with the shift constraints and delays them.
- Antenna: 1 net on met1 into the timestamp unit, rerouted by the ECO's last diode round with
  no check after it. Run 14's four met5 nets, which no number of diodes mends, took a buffer
  beside their pins.
- Commit 153259b makes the clock gates larger in the round's repair, before its hold repair,
  and runs diode rounds after the last reroute until none is left. Its run from run 15's
  routed database (`build/k15b`) was started at the end of the session and is not signed off.
- Clock trees (own clock report): at ss the latest clk_core register arrives at 3.758 ns and
  the latest clk_fab register at 3.947 ns (limit 3.5), with skew 0.686 and 0.693 ns (limit
  0.6); at tt and ff every tree passes. The trunk and the pads that line its taps up take 2.2
  to 2.6 ns at ss before the tap cells. Run 15's skew buffers, placed amid their registers,
  took the latest clk_core register from 4.391 to 3.758 ns.
- Clock-pin slew: 443 ps at tt on 422 of 11,331 pins, worst on lane 0's output rows, whose 48
  registers per row stand over 600 um upright behind one gate. Sign-off's port skew passes.
- Pin slew: 313 pins over 0.5 ns at ss and 26 at tt, nearly all on nets whose driver is already
  the largest of its family: diodes and far ends of long nets behind the ECO's wire buffers,
  the scan enable tree's leaves and lane 0's output row clock pins.
- The own hold report fails on the same scan input at ff (-0.014 ns), as sign-off does.
- The clocked-reset minimum for rst_core_n (6 clk_core cycles) rests on a written worst-case sum
  with 1.8 ns of margin (`doc/design_review.rst`, C1).
- Clock-pin slew at every clock-tree pin is not an own check: the constraints set no
  `set_max_transition -clock_path`, and sign-off's clocks check judges clock slew.
- Three ways of bounding the tree builder's wide leaves made the tree later and were not
  taken: splits among copies of the leaf driver (branch `cts_fix` in `runs/13`, trials 14b and
  14c in `runs/14`) and a regrouping of each subtree's registers by place without added cells
  (`runs/15`, latest register 0.14 to 0.36 ns later).
- Runs 14 and 15 have no hand-off views or readback of their own, and were not started from an
  empty build folder: they resumed from release 1.0's global placement, whose inputs they do
  not change.

## RTL freeze

The RTL was frozen at commit ebc0931. Every later change under `rtl/` names, in its commit
message, the report, review finding or failing test that calls for it:

| commit | change | reason |
|---|---|---|
| ae9ee1e | the AHB slave compares against registered copies of the port-0 writes | FIFO head to `u_ahb/state` path, -1.242 ns after the tree (`runs/08`) |
| 3017980 | LANES other than 2 stops elaboration | the plan specifies only 2 |
| a28e60b | the report unit holds the second word's slot, not a constant bit | rtl check, `runs/08`, `runs/09` |
| e534997 | clk_core and clk_fab resets take effect on a clock edge | second review, case 3 |
| 02a4a03, 234e770 | timestamp valid waits for ts_sync after rst_ts_n; a cut ERROR response keeps its second cycle | review of the clocked resets, C3 and C4 |
| 1d0ea1d | the map loader takes its write grant from a register | FIFO head to map loader path, -2.030 ns placed (`runs/10`) |
| 861c634 | the nine read registers drive one 32-bit read bus, chained through the SRAM wrappers in die order | all 71 global-route overflows of `runs/11` sat in the south channel, where the nine separate read buses made 336 of 459 crossings |

The outline is frozen at 5721.48 x 1145.12 um (5:1, `FLOOR_DIE`), from 45% utilization of the
netlist of ebc0931 (`runs/06`). The lock holds it as the die-area goal.

## Using the repository

You need the tools installed on this machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off and is not part of this repository. The PDK is sky130A under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-checks, signoff's lock, design, bench, coverage and mutants checks, the flow through global placement without timing weights (`flow/ci_global_place.tcl`) and its check, legalization without repair (`flow/ci_legalize.tcl`), `signoff run --early` on the legalized database and the floorplan check. It took 10 min 48 s in a fresh clone of 1f327f8 with an empty HOME (`.ci/run`) beside run 15's ECO, and 8 min 3 s at 762b31d |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement with scan stitching, detailed placement and the slow-corner timing report |
| `make gds` | every stage on to the routed, filled database and `final.gds` |
| `make signoff` | every stage, the whole sign-off run, then `make own_checks` |
| `make handoff` | the hand-off views in `build/kathakali_eqt/handoff/`: GDS, LEF abstract, netlists with and without supplies, SPEF at three RC corners, stand-alone SDC for func and shift, Liberty models at ss, tt and ff for func and shift |
| `make handoff_check` | reads each view back (OpenROAD, KLayout, OpenSTA) and sets the models' port timing against the flat routed block |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `signoff run signoff/kathakali_eqt.toml` | the whole sign-off run |

`build/` holds every output and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, map format, lane pipeline, reports and
  clocking.
- `doc/interface.rst`: ports, registers, address map, collisions and resets.
- `doc/floorplan.rst` and `doc/constraints.rst`: the floorplan and the constraints by mode.
- `doc/implementation.rst`: clock trees, routing, ECO, fill and stream-out.
- `doc/integration.rst`: pins, supply, clocks, resets, test mode and views for chip integration.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst` and `model/README.rst`: the bench's runs and the model.
- `runs/`: the table of runs and a record of each run that decided something.
