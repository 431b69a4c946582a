# Kathakali-EQT

Kathakali-EQT is the DOCSIS 3.1 upstream burst timing and equalizer training engine of one
OFDMA channel. Bins from the FFT cross into the core clock and are tagged from the MAP
processor's burst map. Two lanes in step equalize, slice and LMS-train them, one bin per lane
per 81.92 MHz cycle. Preamble bins train the one-tap weights and give per-burst timing,
frequency, power and MER reports. The block, `kathakali_eqt`, is flat on sky130hd with four
clocks, nine SRAM macros and eight scan chains.

![routed layout of run 27](runs/27_final.png)

## Targets and measured results

Figures name their run. `runs/27` is run 27, release 1.3 (commit c1ec2c5; layout from rtl/ at
7044b22, flow ac22a39, from an empty build folder), whose figures `runs/signoff.csv` records.
`runs/25` is release 1.1 (commit b0dbab5) and `runs/26` release 1.2 (commit eceeb31, a
functional ECO on release 1.1's layout); a figure of theirs is named where it helps.

| target | limit | measured | source |
|---|---|---|---|
| setup at ss_100C_1v60 | WNS >= 0 | +0.0610 ns, worst over both modes, on a map_data input to the map loader's error register; the timestamp-to-stamp path, 1.3 ps in release 1.1, holds by 0.115 ns | runs/27, sign-off record |
| hold at ss, tt and ff in func and shift | >= 0 | +0.0529 ns, worst over corners and modes (func at ff); by the own hold report, func +0.341, +0.165, +0.053 ns and shift +0.429, +0.165, +0.085 ns at ss, tt, ff | runs/27, sign-off record, scripts/hold_report.tcl |
| throughput | >= 163.8 M bins/s | 163.84 | runs/27, sign-off bench |
| latency, FIFO read to demapper | <= 12 cycles | 9 by the lane pipeline (`doc/plan.rst`). The bench bounds it at 11 from the FFT port, counting crossing cycles, so its figure errs high | runs/27, sign-off bench |
| skew in each domain | <= 0.6 ns | at ss: clk_core 0.457, clk_fab 0.471, clk_smp 0.384, clk_ts 0.199 ns; at tt and ff every tree passes. clk_smp read 0.611 ns before the skew stage | runs/27, scripts/clock_report.tcl (each corner's RC corner) |
| insertion delay | <= 3.5 ns core/fab, 3.0 ns smp/ts | latest register at ss: clk_core 3.010, clk_fab 3.007, clk_smp 2.463, clk_ts 2.638 ns; mean clk_core 2.756, clk_fab 2.777 ns; at tt and ff every tree passes | runs/27, scripts/clock_report.tcl (each corner's RC corner) |
| port skew (sign-off) | 0.5 ns with macros | passes at ss, tt and ff in func and shift | runs/27, sign-off clocks |
| clock-pin slew at tt (sign-off) | 150 ps | passes | runs/27, sign-off clocks |
| pin slew and capacitance (sign-off) | 0.5 ns; Liberty capacitance | no pin over at any corner, worst 0.387 ns at ss on an SRAM address pin; capacitance passes. The skew stage's second version left 23 pins at 0.633 ns on one SRAM read net, which its third version does not touch | runs/27, sign-off electrical |
| hold buffers and delay cells | <= 8% of cell area | 0.52% at final (0.27% after the tree, 0.28% after shift repair, 0.30% from global route, 0.52% after the ECO, whose 144 delay cells mend shift hold at the FIFO row entries) | runs/27, scripts/area_report.tcl |
| hold by domain pair and SRAM pin | tables in the run record | func and shift: every domain pair and SRAM pin group passes at ss, tt and ff (worst +0.053 ns at ff in func) | runs/27, scripts/hold_report.tcl (each corner's RC corner) |
| static IR drop | <= 3% per rail | 0.58% VPWR (10.5 mV), 0.51% VGND (9.1 mV), at 173.0 mW (estimate: typical-only SRAM power) | runs/27, sign-off ir |
| global route overflow | 0 | 0 (congestion map of run 27's global route: `runs/27_congestion.png`) | runs/27, global route stage |
| routing, DRC, LVS | clean | clean (density not checked by the DRC run) | runs/27, sign-off |
| antennas | none | none | runs/27, sign-off |
| outline | 5:1, at most 6,551,781 um2 | 5721.48 x 1145.12 um, frozen | runs/06, sign-off goals |
| cells as placed | about 38,000 (plan estimate) | 81,371 synthesized, 107,955 standard cells placed other than fill, taps and decap (diodes included); the plan gives each unit's synthesized count | runs/10, runs/27 |
| synthesized cells | <= 114,000 (1.5 x 76,000) | 81,371 | runs/27, sign-off size |
| RTL coverage | >= 90% lines and branches | 99.87% lines, 98.90% branches | runs/27, sign-off coverage |
| mutants | >= 85% of 30, >= 70% of 20 control | 28 of 30, 20 of 20 | runs/27, sign-off mutants |
| hand-off views read back | each view read in its tool; model port timing within 10 ps of the flat block at ss | PASS on run 27's final database: OpenROAD reads and places the abstract and routes two chip nets to it, KLayout finds one top cell at the LEF size, OpenSTA reads all six models, the ss models agree with the flat block within 0.3 ps on every func port check and all shift port checks but one (2.1 ps on a scan_out hold, compared, not judged), and each stand-alone SDC gives the constraints' worst hold and shift setup, and func setup 2.2 ps lower (within 10 ps) | runs/27, make handoff_check |
| CI | about 20 minutes | 13 min 26 s in a fresh clone of 9076f88 with an empty HOME, alone; 14 min 40 s in a fresh clone of 0877376 with an empty HOME, alone; 18 min 0 s in a fresh clone of f5f9d85 with an empty HOME, beside `make signoff`; 15 min 38 s in a fresh clone of 98be86e beside run 27's second sign-off run; 18 min 48 s at 5ab14a4 beside run 27's detailed route; 17 min 44 s at eceeb31 beside run 26 | `.ci/run` |

## Status

**Release 1.3 is commit c1ec2c5, and it is signed off.** In run 27 a fresh clone with an empty build folder laid the block out from `rtl/`, the skew stage padded clk_smp's free branch, and `signoff run --record` on the final database gave SIGNOFF PASS (28 passed). `make signoff` at c1ec2c5 in the same folder, which reused every stage, then gave SIGNOFF PASS with 29 passed (the record check included) and every own check passing, and `make handoff_check` passed on the views of that database.

Release 1.3 is a new layout from `rtl/` (run 27, `runs/27_release_1_3.rst`). It carries the
error interrupt of release 1.2, REPORT_THRESHOLD 0 acting as 1 and PILOT_AMPLITUDE as bits 14:0
(`doc/integration.rst`, Changes in release 1.3). Release 1.1 (commit b0dbab5, run 25) and
release 1.2 (commit eceeb31, run 26, a functional ECO on 1.1's layout) were signed off and are
superseded. How the runs were built, their figures and the history of each check are in
`runs/README.rst`.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) with every review finding answered in
  `doc/design_review.rst` (R1 to R22, S1 to S6, C1 to C5, F1 to F3, E1 to E5), and the points
  that it left open or stated wrongly (registers' unused bits, writes to read-only registers,
  the report queue after a lost frame, the FIFO's depth and rate, map_ready after each map, one
  latency figure).
- The bit-exact reference model and its generated cases, and the full RTL with all nine SRAMs.
  LANES other than 2 stops elaboration.
- The self-checking testbench (twelve runs, with the pilot case played in the mapcases run, and
  REPORT_THRESHOLD 0 from reset, bursts without a final-preamble bin, frozen flags and the
  running summary in later frames of the same parity in the collide run), coverage (99.87%
  lines, 98.90% branches) and mutants (28 of 30, 20 of 20), which `make ci` runs and which pass
  in run 27's sign-off. The collide run's stages of bursts without a final-preamble bin
  (0877376) and of frozen flags and the running summary (9076f88) came after release 1.3 and
  change no design file. At 9076f88 the CI run's design, bench, coverage and mutants checks
  pass with the figures above, and the stages fail on the RTL with any of the report unit's
  seen or frozen flag clears at a frame start removed, or the summary run's
  (`runs/28_report_flags.rst`). The layout checks were not run again after release 1.3.
- Constraints for func and shift, `design.json` and the sign-off configuration, with the
  supply feed points at the strap ends.
- The flow from synthesis to GDS, one script per stage (`doc/implementation.rst`), with the
  timing ECO and the skew stage as scripted stages on the routed database.
- Every sign-off check on run 27's final database, with no row left in `signoff/pending`.
- The own checks on the delivered sources and database: the scan flush, the four-state reset
  check (which compiles the RTL that the build synthesized, `rtl/ahb_slave.v` of 7044b22
  among it), the clock, hold and area reports. `scripts/record_tables.tcl` prints the hold
  tables in the run record.
- Global-route overflow, none since the one read bus of 861c634.
- The hand-off views (`make handoff`) and their readback (`make handoff_check`) on run 27's
  database. `doc/integration.rst` is written for chip integration with run 27's figures.

Open: no sign-off item (`signoff/pending` lists none). These weaknesses and items outside sign-off remain:

- The worst setup path holds by +0.0610 ns, a map_data input against its 6.1 ns budget. The
  timestamp bus to the classifier's stamp compare still runs through a chain of wire buffers,
  now with 0.115 ns to spare, and those buffers take area and power.
- The bench leaves some cases to its review: a read captured exactly at edge 4 of rst_core_n,
  the enable-clear pulse for FREEZE and REPORT_READY, and a phase sweep of each reset
  (`doc/design_review.rst`, E2 to E4). Long random traffic with REPORT_THRESHOLD 0 was not run;
  the directed stage covers the frame starts that lost reports.
- The core reset reaches the timestamp unit's Gray-code synchronizer with 2.5 ns of recovery
  slack at ss (release 1.1: 2.2 ns).
- The clocked-reset minimum for rst_core_n (6 clk_core cycles) rests on a written worst-case
  sum with 1.8 ns of margin (`doc/design_review.rst`, C1).
- Clock-pin slew at every clock-tree pin is not an own check, because the constraints set no
  `set_max_transition -clock_path`. Sign-off's clocks check judges clock slew.
- The resolved func SDC of the hand-off views gives a worst setup slack 2.2 ps below the
  constraints' own (0.0590 against 0.0612 ns in run 27), inside the
  check's 10 ps. The SDC names one register as the reference pin of the port budgets where the
  constraints take the mean arrival.
- The reference model reports a burst without a final-preamble bin with its descriptor's modem
  and probe outside strict mode, where the RTL reports modem 0 and probe 0. No generated case
  holds such a burst; the bench checks the RTL's report of four such bursts itself, in the
  collide run.
- The report unit's clear of its summary rows at a frame start cannot reach a port by reading
  of the RTL, so no bench run fails with it removed (`tb/README.rst`).
- Runs 14 to 21 have no hand-off views or readback of their own.
- Every timing and power figure through the nine SRAMs rests on their typical-only Liberty and
  is an estimate at ss and ff.

## Using the repository

You need the tools installed on this machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off and is not part of this repository. The PDK is sky130A under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-checks, signoff's lock, design, bench, coverage and mutants checks, the flow through global placement without timing weights (`flow/ci_global_place.tcl`) and its check, legalization without repair (`flow/ci_legalize.tcl`), `signoff run --early` on the legalized database and the floorplan check. It took 18 min 0 s in a fresh clone of f5f9d85 with an empty HOME beside a sign-off run, and 18 min 48 s at 5ab14a4 beside a detailed route |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement with scan stitching, detailed placement and the slow-corner timing report |
| `make gds` | every stage on to the routed, filled database and `final.gds` |
| `make signoff` | every stage, then the sign-off run and, beside it, `make own_checks` on the same build folder |
| `make own_checks` | the scan flush, the four-state reset check on the RTL that the build synthesized, the clock, hold and area reports |
| `make hashes` | prints the stage hashes; a change that leaves them needs no new layout |
| `make handoff` | the hand-off views in `build/kathakali_eqt/handoff/`: GDS, LEF abstract, netlists with and without supplies, SPEF at three RC corners, stand-alone SDC for func and shift, Liberty models at ss, tt and ff for func and shift |
| `make handoff_check` | reads each view back (OpenROAD, KLayout, OpenSTA) and sets the models' port timing against the flat routed block |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `signoff run signoff/kathakali_eqt.toml` | the whole sign-off run |

Do not give THREADS on make's command line for a stage target: it is one of the synthesis
hash's settings, so every stage would run again. `build/` holds every output and is never
committed. The release 1.2 ECO's scripts, patch and sign-off configuration stay in `eco/` and
run only at commit eceeb31 (`eco/README.rst`).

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
| 7044b22 | the error interrupt (IRQ_STATUS.ERROR, IRQ_ENABLE bit 2) in `rtl/`; REPORT_THRESHOLD 0 acts as 1; PILOT_AMPLITUDE is bits 14:0 | release 1.2's specified change, until then a patch; the bench stages REPORT_THRESHOLD 0 from reset (REPORT_STATUS 0x00020001 where 0x200 is due) and the pilot case (lane 0 word 800) fail on the RTL before it |

The outline is frozen at 5721.48 x 1145.12 um (5:1, `FLOOR_DIE`), from 45% utilization of the
netlist of ebc0931 (`runs/06`). The lock holds it as the die-area goal.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, map format, lane pipeline, reports and
  clocking.
- `doc/interface.rst`: ports, registers, address map, collisions and resets.
- `doc/floorplan.rst` and `doc/constraints.rst`: the floorplan and the constraints by mode.
- `doc/implementation.rst`: clock trees, routing, ECO, skew pads, fill and stream-out.
- `doc/integration.rst`: pins, supply, clocks, resets, test mode and views for chip integration.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst` and `model/README.rst`: the bench's runs and the model.
- `runs/README.rst`: the table of runs, the history of each sign-off check and the stage times.
  `runs/` also holds a record of each run that decided something.

## Releases

| release | commit | run | status |
|---|---|---|---|
| 1.0 | 6b214c2 | run 13, `runs/13_release_1_0.rst` | not signed off, superseded by 1.1 |
| 1.1 | b0dbab5 | run 25, `runs/25_clock_slew.rst` | signed off; superseded by 1.3 |
| 1.2 | eceeb31 | run 26, `runs/26_error_interrupt.rst` | signed off (ECO on 1.1's layout, `kathakali_eqt_eco`); superseded by 1.3 |
| 1.3 | c1ec2c5 | run 27, `runs/27_release_1_3.rst` | signed off |
