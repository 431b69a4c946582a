# Kathakali-EQT

Kathakali-EQT is the DOCSIS 3.1 upstream burst timing and equalizer training engine of one
OFDMA channel: bins from the FFT cross into the core clock, are tagged from the MAP processor's
burst map, and are equalized, sliced and LMS-trained by two lanes in step, one bin per lane per
81.92 MHz cycle. Preamble bins train the one-tap weights and give per-burst timing, frequency,
power and MER reports. It is a flat block, `kathakali_eqt`, on sky130hd with four clocks, nine
SRAM macros and eight scan chains.

![routed layout](runs/14_final.png)

**Release 1.0 is commit 6b214c2, and it is not signed off.** Its run
(`runs/13_release_1_0.rst`) took a clean checkout with an empty build folder through
`make signoff` and `make handoff`, and gave SIGNOFF FAIL with slack, clocks, electrical and
antenna open. `signoff run --release` was not run, since items are open. The release goes
ahead from that routed database, as the hand-off sheet allows, with the views of
`make handoff`.

**The latest database is run 14 (flow ceae691, RTL 861c634), and it is not signed off
either.** `runs/14_closure.rst` records it: the same four sign-off checks stay open, slack,
clocks and electrical much smaller than in release 1.0 and antenna larger, and the record check
failed only because `runs/signoff.csv` held release 1.0's figures (renewed from run 14 since).
The figures below are run 14's unless named:

- slack: setup -0.098 ns at ss on 2 of 23,227 endpoints (release 1.0: -0.315 ns on 18), and
  hold -0.040 ns at ff in shift on 2 map_data inputs (release 1.0: -0.035 ns on 2);
- clocks: clock-pin slew up to 539 ps at tt on 495 of 11,331 pins (703 ps on 2,144);
- electrical: slew over 0.5 ns on 564 pins at ss and 49 at tt, none at ff (2,953, 450 and 96);
- antenna: 4 nets on met5 into register inputs (1 net into an SRAM input).

Every other sign-off check passed in run 14, DRC, LVS, the rtl check, IR drop and the bench
among them. Of the project's own checks, the scan flush, the four-state reset check and the
hold-buffer share pass, and the clock report (insertion and skew) and the hold report (the two
shift inputs) fail. Run 14 has no hand-off views of its own; `make handoff` builds them from
any routed database.

## Targets and measured results

Figures name their run and commit. `runs/14` is run 14 (flow ceae691, RTL 861c634), whose
figures `runs/signoff.csv` now records; `runs/13` is release 1.0 (flow 6b214c2, RTL 861c634).

| target | limit | measured | source |
|---|---|---|---|
| setup at ss_100C_1v60 | WNS >= 0 | func -0.098 ns (2 of 23,227 endpoints, the map loader's pending_bursts through the classifier's issue gate to the FIFO entries); shift +0.407 ns | runs/14, sign-off |
| hold at ss, tt and ff in func and shift | >= 0 | func: +0.237 ns at ss, +0.061 at tt, +0.001 at ff; shift: -0.040 ns at ff on 2 endpoints (map_data[26] and map_data[14] into u_map_loader/start) | runs/14, sign-off |
| throughput | >= 163.8 M bins/s | 163.84 | runs/14, sign-off bench |
| latency, FIFO read to demapper | <= 12 cycles | 11 | runs/14, sign-off bench |
| skew in each domain | <= 0.6 ns | at ss: clk_core 1.310, clk_fab 0.672, clk_smp 0.200, clk_ts 0.212 ns; clk_core 0.757 ns at tt and 0.471 at ff | runs/14, scripts/clock_report.tcl (each corner's RC corner) |
| insertion delay | <= 3.5 ns core/fab, 3.0 ns smp/ts | latest register at ss: clk_core 4.391, clk_fab 3.915, clk_smp 2.649, clk_ts 2.865 ns; mean clk_core 3.417 ns, as sign-off | runs/14, scripts/clock_report.tcl (each corner's RC corner) |
| port skew (sign-off) | 0.5 ns with macros | passes at ss, tt and ff in func and shift | runs/14, sign-off clocks |
| clock-pin slew at tt (sign-off) | 150 ps | 539 ps, 495 of 11,331 pins over | runs/14, sign-off clocks |
| pin slew and capacitance (sign-off) | 0.5 ns; Liberty capacitance | slew over on 564 pins at ss, 49 at tt, none at ff; capacitance passes | runs/14, sign-off electrical |
| hold buffers and delay cells | <= 8% of cell area | 0.81% at final (0.68% after the tree, 0.73% after shift repair, 0.80% from global route, 0.81% after the ECO) | runs/14, scripts/area_report.tcl |
| hold by domain pair and SRAM pin | tables in the run record | func: every domain pair and SRAM pin group passes at ss, tt and ff (worst +0.001 ns at ff); shift: 2 of 445 inputs into clk_core fail at ff (-0.041 ns), every other pair and SRAM pin group passes | runs/14, scripts/hold_report.tcl (each corner's RC corner) |
| static IR drop | <= 3% per rail | 0.58% VPWR (10.5 mV) at 171.7 mW (estimate: typical-only SRAM power) | runs/14, sign-off ir |
| global route overflow | 0 | 0 (congestion map `runs/14_congestion.png`) | runs/14, global route stage |
| routing, DRC, LVS | clean | clean (density not checked by the DRC run) | runs/14, sign-off |
| antennas | none | 4 nets on met5 into u_estimator register inputs | runs/14, sign-off |
| outline | 5:1, at most 6,551,781 um2 | 5721.48 x 1145.12 um, frozen | runs/06, sign-off goals |
| cells as placed | about 38,000 (plan estimate) | 81,359 synthesized, 108,556 placed; the plan gives each unit's synthesized count | runs/10, runs/14 |
| synthesized cells | <= 114,000 (1.5 x 76,000) | 81,359 | runs/14, sign-off size |
| RTL coverage | >= 90% lines and branches | 99.87% lines, 98.90% branches | runs/14, sign-off |
| mutants | >= 85% of 30, >= 70% of 20 control | 28 of 30, 20 of 20 | runs/14, sign-off |
| hand-off views read back | each view read in its tool; model port timing within 10 ps of the flat block at ss | PASS on release 1.0: OpenROAD reads and places the abstract and routes two chip nets to it, KLayout finds one top cell at the LEF size, OpenSTA reads all six models, the ss models agree with the flat block within 0.3 ps on 534 func and 32 shift port checks (2.1 ps on a shift hold, compared, not judged), and each resolved SDC gives the constraints' worst slack; not run on run 14 | runs/13, make handoff_check |
| CI | about 20 minutes | 8 min 3 s in a fresh clone of 762b31d with an empty HOME (`.ci/run`), with the own area report beside it; 10 min 16 s at ceae691 beside a sign-off DRC run | `.ci/run` |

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
  861c634 (`runs/12`, `runs/13`, `runs/14`).
- Routing, DRC, LVS, the rtl check, equivalence, crossings, the grid, IR drop (0.58% on VPWR at
  171.7 mW, an estimate resting on the SRAMs' typical-only power), port skew, capacitance and
  the gate-level bench: passing in run 14, as in release 1.0.
- Netlist size and stage run times: 81,359 cells; release 1.0's database took about 2 h 10 min
  of stage time from an empty build folder to the end of the sign-off run, and the own checks
  20 min more (`runs/13`); run 14's stages from detailed placement to the GDS took about
  77 min, and its sign-off run 43 min (`runs/14`).
- The measured asks: the hold-buffer share by stage (`scripts/area_report.tcl`) and the hold
  report by domain pair and SRAM pin group (`scripts/hold_report.tcl`), with
  `scripts/record_tables.tcl` printing both as tables in `runs/13_release_1_0.rst` and
  `runs/14_closure.rst`.
- The hand-off views (`make handoff`) and their readback (`make handoff_check`) on the release
  database; `doc/integration.rst` for chip integration, with release 1.0's figures.

Open, each also in `signoff/pending` with its figure and cause (run 14's figures):

- Setup: -0.098 ns at ss on 2 endpoints. Run 14 moved the classifier's issue gate from beside
  the classifier (x = 700 um) to where lane 1's bank-hold input joins (x = 1,784 um), which
  took the lane 1 to FIFO path from -0.315 ns to passing. The gate's other input, the credit
  check fed from the map loader's gated registers, now crosses 1.1 mm on wire buffers and is
  the worst path; the timestamp to classifier path follows at -0.042 ns.
- Hold in shift: -0.040 ns at ff on two map_data inputs into the map loader. Shift measures
  the inputs from the mean of all four trees, which the repairs in the functional constraints
  do not see.
- Clock trees: the latest clk_core register arrives at 4.391 ns and the latest clk_fab register
  at 3.915 ns at ss (limit 3.5), and clk_core skew is 1.310 ns at ss and 0.757 ns at tt, clk_fab
  0.672 ns at ss (limit 0.6). Gated registers are no longer driven flat over wide groups, which
  cut the clock-pin slew misses from 2,144 to 495 pins but put those registers one stage
  deeper. Clock-pin slew reaches 539 ps at tt, on leaf nets that the tree builder spreads over
  up to 860 um behind clock gates and sparse taps. Sign-off's port skew passes.
- Pin slew: 564 pins over 0.5 ns at ss and 49 at tt: antenna diodes on long single-load nets,
  wire buffers that the ECO put in front of 750 to 900 um of wire, and the clock pins above.
- Antenna: 4 nets on met5 into register inputs of the estimator after the ECO's diode rounds.
- The own hold report fails on the same two map_data inputs at ff in shift (-0.041 ns), as
  sign-off does. The own clock and hold reports now read each corner's RC corner, extracted
  with the kit's rules as sign-off does (`REPORT_RC`); run 14's first own-check run, inside
  `make signoff`, still read the platform's nominal rules at every corner and is recorded in
  `runs/14_closure.rst` beside the second.
- The clocked-reset minimum for rst_core_n (6 clk_core cycles) rests on a written worst-case sum
  with 1.8 ns of margin (`doc/design_review.rst`, C1).
- Clock-pin slew at every clock-tree pin is not an own check: the constraints set no
  `set_max_transition -clock_path`, and sign-off's clocks check judges clock slew.
- Two clock tree trials that split long leaves (branch `cts_fix` in `runs/13`, trials 14b and
  14c in `runs/14`) came out 0.35 to 0.5 ns later than the tree they replaced and were not
  taken.
- Run 14 has no hand-off views or readback of its own, and was not started from an empty build
  folder: it resumed from release 1.0's global placement, whose inputs it does not change.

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
| `make ci` | the test command: the model's self-checks, signoff's lock, design, bench, coverage and mutants checks, the flow through global placement without timing weights (`flow/ci_global_place.tcl`) and its check, legalization without repair (`flow/ci_legalize.tcl`), `signoff run --early` on the legalized database and the floorplan check. It took 8 min 3 s in a fresh clone of 762b31d with an empty HOME (`.ci/run`) |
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
