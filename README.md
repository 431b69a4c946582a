# Kathakali-EQT

Kathakali-EQT is the DOCSIS 3.1 upstream burst timing and equalizer training engine of one
OFDMA channel. Bins from the FFT cross into the core clock and are tagged from the MAP
processor's burst map. Two lanes in step equalize, slice and LMS-train them, one bin per lane
per 81.92 MHz cycle. Preamble bins train the one-tap weights and give per-burst timing,
frequency, power and MER reports. The block, `kathakali_eqt`, is flat on sky130hd with four
clocks, nine SRAM macros and eight scan chains.

![routed layout of run 25](runs/25_final.png)

## Targets and measured results

Figures name their run and commit. `runs/25` is run 25, release 1.1 (commit b0dbab5; flow
b54d1d5, RTL 861c634, from an empty build folder; stages to the detailed route at 6bc7163),
whose figures `runs/signoff.csv` records; `runs/24` is run 24 (flow 3f96d06); `runs/13` is
release 1.0 (flow 6b214c2, RTL 861c634). `runs/26` is run 26, release 1.2 (commit eceeb31),
the error interrupt as a functional ECO on release 1.1's database; its figures follow "1.2:"
where they differ from release 1.1's.

| target | limit | measured | source |
|---|---|---|---|
| setup at ss_100C_1v60 | WNS >= 0 | +0.0013 ns, worst over both modes (run 24: +0.025 ns; run 17: -0.020 ns on 1 endpoint); 1.2: +0.0102 ns | runs/25, runs/26, sign-off record |
| hold at ss, tt and ff in func and shift | >= 0 | +0.047 ns, worst over corners and modes (shift at ff); by the own hold report, func +0.373, +0.168, +0.068 ns and shift +0.394, +0.141, +0.047 ns at ss, tt, ff; 1.2: +0.0469 ns | runs/25, runs/26, sign-off record, scripts/hold_report.tcl |
| release 1.2 ECO against its goals | cells added <= 210, removed <= 160, moved 0, nets rerouted <= 250 | 80 added, 21 removed, 3 resized in place, 0 moved, 228 nets rerouted | runs/26, sign-off frozen and goals |
| throughput | >= 163.8 M bins/s | 163.84 | runs/25, sign-off bench |
| latency, FIFO read to demapper | <= 12 cycles | 9 by the lane pipeline (`doc/plan.rst`). The bench bounds it at 11 from the FFT port, counting crossing cycles, so its figure errs high | runs/25, sign-off bench |
| skew in each domain | <= 0.6 ns | at ss: clk_core 0.470, clk_fab 0.532, clk_smp 0.382, clk_ts 0.192 ns; at tt and ff every tree passes; run 24: clk_core 0.520, clk_fab 0.469 ns | runs/25, scripts/clock_report.tcl (each corner's RC corner) |
| insertion delay | <= 3.5 ns core/fab, 3.0 ns smp/ts | latest register at ss: clk_core 3.143, clk_fab 3.294, clk_smp 2.640, clk_ts 2.636 ns; mean clk_core 2.916, clk_fab 3.037 ns; at tt and ff every tree passes; run 24: 3.201 and 3.229 ns | runs/25, scripts/clock_report.tcl (each corner's RC corner) |
| port skew (sign-off) | 0.5 ns with macros | passes at ss, tt and ff in func and shift (clk_core 0.227 ns at ss) | runs/25, sign-off clocks |
| clock-pin slew at tt (sign-off) | 150 ps | at most 135 ps on 11,331 pins; run 21: 197 ps on 1 pin; run 20: 285 ps on 138 | runs/25, sign-off clocks |
| pin slew and capacitance (sign-off) | 0.5 ns; Liberty capacitance | no pin over at any corner, worst 0.484 ns at ss on an SRAM address pin (run 24: 11 pins, worst 0.55 ns; run 21: 68); capacitance at most 11.8 fF on SRAM pins against 27.6 fF | runs/25, sign-off electrical |
| hold buffers and delay cells | <= 8% of cell area | 0.58% at final (0.49% after the tree, 0.50% after shift repair, 0.54% from global route, 0.58% after the ECO); 1.2: 0.58%, no hold cell added | runs/25, runs/26, scripts/area_report.tcl |
| hold by domain pair and SRAM pin | tables in the run record | func and shift: every domain pair and SRAM pin group passes at ss, tt and ff (worst +0.047 ns at ff in shift) | runs/25, scripts/hold_report.tcl (each corner's RC corner) |
| static IR drop | <= 3% per rail | 0.58% VPWR (10.5 mV), 0.50% VGND (9.1 mV), at 172.7 mW (estimate: typical-only SRAM power) | runs/25, sign-off ir |
| global route overflow | 0 | 0 (congestion map of run 25's global route: `runs/25_congestion.png`) | runs/25, global route stage |
| routing, DRC, LVS | clean | clean (density not checked by the DRC run) | runs/25, sign-off |
| antennas | none | none | runs/25, sign-off |
| outline | 5:1, at most 6,551,781 um2 | 5721.48 x 1145.12 um, frozen | runs/06, sign-off goals |
| cells as placed | about 38,000 (plan estimate) | 81,359 synthesized, 107,632 placed in run 25; the plan gives each unit's synthesized count; 1.2: 107,694 placed | runs/10, runs/25, runs/26 |
| synthesized cells | <= 114,000 (1.5 x 76,000) | 81,359; 1.2: 81,378 | runs/25, runs/26, sign-off size |
| RTL coverage | >= 90% lines and branches | 99.87% lines, 98.90% branches; 1.2 (patched RTL and bench): 99.87% lines, 98.90% branches | runs/17, sign-off; the check passes again in runs/20, runs/21, runs/24 and runs/25 (RTL and bench unchanged), and on the patched copy in runs/26 |
| mutants | >= 85% of 30, >= 70% of 20 control | 28 of 30, 20 of 20; 1.2: 28 of 30, 20 of 20 | runs/17, sign-off; passes again in runs/20, runs/21, runs/24, runs/25 and, on the patched copy, runs/26 |
| hand-off views read back | each view read in its tool; model port timing within 10 ps of the flat block at ss | PASS on run 25: OpenROAD reads and places the abstract and routes two chip nets to it, KLayout finds one top cell at the LEF size, OpenSTA reads all six models, the ss models agree with the flat block within 0.3 ps on every func port check and on all shift port checks but one (2.1 ps on a scan output hold, compared, not judged), and each stand-alone SDC gives the constraints' worst slack; PASS on runs 24 and 13 likewise; not run on runs 14 to 21 | runs/25, make handoff_check |
| CI | about 20 minutes | 17 min 44 s in a fresh clone of eceeb31 with an empty HOME, with the ECO configuration's sources checks added, beside run 26's two sign-off runs and its ECO stage; 9 min 25 s in a fresh clone of b0dbab5 with an empty HOME (`.ci/run`), beside release 1.1's two sign-off runs; 11 min 24 s in a fresh clone of 907ec85 with an empty HOME, beside a sign-off run of the figure checks; 8 min 3 s at 762b31d with the machine otherwise idle but for the own area report | `.ci/run` |

## Status

**Release 1.2 is commit eceeb31, and it is signed off.** It adds an error interrupt
(IRQ_STATUS bit 2, enabled by IRQ_ENABLE bit 2) as a functional ECO on release 1.1's routed
database. In run 26 (`runs/26_error_interrupt.rst`) a fresh clone with an empty build folder
rebuilt release 1.1's database byte for byte, and `make signoff` gave SIGNOFF PASS for
`kathakali_eqt` and SIGNOFF PASS for `kathakali_eqt_eco`, with every own check passing on both
databases. `make handoff_check` passed on release 1.2's views.

**Release 1.1 is commit b0dbab5, and it is signed off** (run 25, `runs/25_clock_slew.rst`). How
the runs were built, their figures against earlier runs and the history of each check are in
`runs/README.rst`.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) with every review finding answered in
  `doc/design_review.rst` (R1 to R22, S1 to S6, C1 to C5, F1 to F3, and E1 to E5 of release 1.2).
- The bit-exact reference model and its generated cases, and the full RTL with all nine SRAMs.
  LANES other than 2 stops elaboration.
- The self-checking testbench (twelve runs), coverage (99.87% lines, 98.90% branches) and
  mutants (28 of 30, 20 of 20), which `make ci` runs and which pass in the release run's
  sign-off.
- Constraints for func and shift, `design.json` and the sign-off configuration, with the
  supply feed points at the strap ends.
- The flow from synthesis to GDS, one script per stage (`doc/implementation.rst`), with the
  ECO as a scripted stage on the routed database.
- Every sign-off check in run 25, with no row left in `signoff/pending`.
- Global-route overflow, none since the one read bus of 861c634.
- Netlist size, 81,359 cells.
- The measured asks. `scripts/area_report.tcl` gives the hold-buffer share by stage and
  `scripts/hold_report.tcl` the hold report by domain pair and SRAM pin group.
  `scripts/record_tables.tcl` prints both as tables in every run record from
  `runs/13_release_1_0.rst` to `runs/25_clock_slew.rst`.
- The hand-off views (`make handoff`) and their readback (`make handoff_check`) on release
  1.2's database (run 26), and on release 1.1's (run 25) and runs 24 and 13.
  `doc/integration.rst` is written for chip integration, with release 1.2's register change
  and release 1.1's figures.
- Release 1.2's functional ECO (`eco/`, `signoff/kathakali_eqt_eco.toml`): the patched RTL and
  bench, the review of the change (`doc/design_review.rst`, E1 to E5), the ECO stage and its
  sign-off, with the frozen figures inside the goals set before the first run.

Open: no sign-off item (`signoff/pending` lists none). These weaknesses and items outside
sign-off remain:

- Setup at ss holds by only 1.3 ps in run 25 and 10.2 ps in run 26. The worst paths run from
  `u_timestamp/timestamp_value` through twelve buf_16 wire buffers (4.3 ns) to the
  classifier's stamp compare, because the timestamp unit's core-side registers stand far from
  their reader, and these wire buffers take area and power. Release 1.2's ECO reroute took
  10 ps from that path, and the ECO sized one gate to win it back.
- Release 1.2's bench leaves some cases to its review: a read captured exactly at edge 4 of
  rst_core_n, the enable-clear pulse for FREEZE and REPORT_READY, and a phase sweep of each
  reset (`doc/design_review.rst`, E2 to E4).
- The clocked-reset minimum for rst_core_n (6 clk_core cycles) rests on a written worst-case
  sum with 1.8 ns of margin (`doc/design_review.rst`, C1).
- Clock-pin slew at every clock-tree pin is not an own check, because the constraints set no
  `set_max_transition -clock_path`. Sign-off's clocks check judges clock slew.
- Runs 14 to 21 have no hand-off views or readback of their own. Runs 24 and 25 have both.
- The core reset still reaches the timestamp unit's Gray-code synchronizer by way of the west
  end of the die, with 2.2 ns of recovery slack at ss. Its tree has more loads than the
  timestamp fix of 8f9bdb9 rebuilds.
- Every timing and power figure through the nine SRAMs rests on their typical-only Liberty and
  is an estimate at ss and ff.

## Using the repository

You need the tools installed on this machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off and is not part of this repository. The PDK is sky130A under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-checks, signoff's lock, design, bench, coverage and mutants checks of release 1.1's sources and of release 1.2's patched copy, the flow through global placement without timing weights (`flow/ci_global_place.tcl`) and its check, legalization without repair (`flow/ci_legalize.tcl`), `signoff run --early` on the legalized database and the floorplan check. It took 17 min 44 s in a fresh clone of eceeb31 with an empty HOME beside run 26's sign-off runs, 9 min 25 s in a fresh clone of b0dbab5 with an empty HOME (`.ci/run`) beside two sign-off runs, 8 min 51 s in a fresh clone of 4a88384 beside a global placement run, 14 min 2 s at addd080 beside a sign-off run, and 8 min 3 s at 762b31d on an otherwise idle machine |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement with scan stitching, detailed placement and the slow-corner timing report |
| `make gds` | every stage on to the routed, filled database and `final.gds` |
| `make signoff` | every stage, release 1.1's sign-off run beside the ECO stage, release 1.2's sign-off run, then `make own_checks` on both databases |
| `make hashes` | prints the base stage hashes, which release 1.2's changes leave as they were |
| `make eco` | the timing ECO stage of the base flow, then release 1.2's functional ECO: `eco_sources` (the patched copy), `eco_synth` (its synthesis) and the ECO on release 1.1's final database, into `build/kathakali_eqt_eco/` |
| `make handoff` | release 1.2's hand-off views in `build/kathakali_eqt_eco/handoff/` (`make handoff_views` builds release 1.1's in `build/kathakali_eqt/handoff/`): GDS, LEF abstract, netlists with and without supplies, SPEF at three RC corners, stand-alone SDC for func and shift, Liberty models at ss, tt and ff for func and shift |
| `make handoff_check` | reads each view back (OpenROAD, KLayout, OpenSTA) and sets the models' port timing against the flat routed block |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `signoff run signoff/kathakali_eqt.toml` | the whole sign-off run of release 1.1's database |
| `signoff run signoff/kathakali_eqt_eco.toml` | the whole sign-off run of release 1.2's ECO database |

`build/` holds every output and is never committed.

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

Release 1.2 changes no file under `rtl/`. Its change to the AHB slave is the patch
`eco/error_interrupt.patch`, which `make eco_sources` applies to a copy, so that the frozen
sources still build release 1.1 (`doc/implementation.rst`, Functional ECO).

The outline is frozen at 5721.48 x 1145.12 um (5:1, `FLOOR_DIE`), from 45% utilization of the
netlist of ebc0931 (`runs/06`). The lock holds it as the die-area goal.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, map format, lane pipeline, reports and
  clocking.
- `doc/interface.rst`: ports, registers, address map, collisions and resets.
- `doc/floorplan.rst` and `doc/constraints.rst`: the floorplan and the constraints by mode.
- `doc/implementation.rst`: clock trees, routing, ECO, fill and stream-out.
- `doc/integration.rst`: pins, supply, clocks, resets, test mode and views for chip integration.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst` and `model/README.rst`: the bench's runs and the model.
- `runs/README.rst`: the table of runs, release 1.1's run against earlier runs, the history of
  each sign-off check and the stage times. `runs/` also holds a record of each run that decided
  something.

## Releases

| release | commit | run | status |
|---|---|---|---|
| 1.0 | 6b214c2 | run 13, `runs/13_release_1_0.rst` | not signed off, superseded by 1.1 |
| 1.1 | b0dbab5 | run 25, `runs/25_clock_slew.rst` | signed off |
| 1.2 | eceeb31 | run 26, `runs/26_error_interrupt.rst` | signed off: SIGNOFF PASS for `kathakali_eqt` and for the ECO, `kathakali_eqt_eco` |
