# Kathakali-EQT

Kathakali-EQT is the DOCSIS 3.1 upstream burst timing and equalizer training engine of one
OFDMA channel: bins from the FFT cross into the core clock, are tagged from the MAP processor's
burst map, and are equalized, sliced and LMS-trained by two lanes in step, one bin per lane per
81.92 MHz cycle. Preamble bins train the one-tap weights and give per-burst timing, frequency,
power and MER reports. It is a flat block, `kathakali_eqt`, on sky130hd with four clocks, nine
SRAM macros and eight scan chains.

![placed layout](runs/place.png)

**Status: not signed off.** The design is placed at full size on its floorplan. Clock trees,
routing and the whole sign-off run are the next milestone. The figures below come from
commit 8e395c0 (the placed run, `runs/04_placed_8e395c0.rst`) and, for the bench,
coverage and mutants, commit a264f77.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| clk_core setup, slow corner, placed (ideal clocks) | WNS >= -0.61 ns at this milestone, 0 at sign-off | +0.099 ns | runs/04, 8e395c0 |
| clk_smp setup, slow corner, placed | WNS >= -0.49 ns, then 0 | +3.932 ns | runs/04, 8e395c0 |
| clk_fab and clk_ts setup, slow corner, placed | WNS >= 0 | +0.004 ns, +44.826 ns | runs/04, 8e395c0 |
| hold at ss, tt and ff in func and shift | >= 0 | not measured (no clock tree yet) | |
| throughput | >= 163.8 M bins/s | 163.84 | bench workload, signoff run on a264f77 |
| latency, FIFO read to demapper | <= 12 cycles | 11 (port-timing bound; 9 by design) | bench workload, a264f77 |
| skew in each domain | <= 0.6 ns | not measured | |
| insertion delay | <= 3.5 ns core/fab, 3.0 ns smp/ts | not measured | |
| hold buffers and delay cells | <= 8% of cell area | not measured | |
| static IR drop | <= 3% per rail | not measured | |
| utilization at the floorplan | 45% | 45.04% | runs/04, 8e395c0 |
| outline | 5:1 | 5717.34 x 1142.40 um | runs/04, 8e395c0 |
| cells as placed | about 38,000 (plan estimate) | 98,557 (taps aside) | runs/04, 8e395c0 |
| synthesized cells | <= 114,000 (1.5 x 76,000) | 85,902 | runs/04, 8e395c0 |
| RTL coverage | >= 90% lines and branches | 99.9% lines, 98.9% branches | signoff coverage on a264f77 |
| mutants | >= 85% of 30, >= 70% of 20 control | 90% (27 of 30) and 100% (20 of 20) | signoff mutants on a264f77, runs/03 |


## What is closed and what is open

Closed in this milestone:

- The specification (`doc/plan.rst`, `doc/interface.rst`) with the review findings answered
  (`doc/design_review.rst`), including both cases of the second review.
- The bit-exact reference model and its generated cases.
- The full RTL, every unit at full size with all nine SRAMs, LANES = 2.
- The self-checking testbench: all eleven runs pass on the RTL and on the RTL as Yosys reads it,
  with 99.9% line coverage, and the mutants check passes (three survivors explained in
  `runs/03_mutants.rst`).
- Constraints for func and shift, `design.json` and the sign-off configuration; `signoff run
  --early` passes its checks on the placed database.
- The flow through detailed placement on the designed floorplan, with scan chains stitched by
  location, and the floorplan and global-placement checks.

Open, each also in `signoff/pending`:

- The placed design meets setup on every clock at the slow corner with ideal clocks, but with
  only 0.1 ns on clk_core and 4 ps on clk_fab to spare for the clock tree.
- The placed cell count is more than twice the plan's estimate of 38,000. The delay-mapping
  script is the main cause; a delay target for ABC takes 15,000 cells off (`runs/01`) and is
  not yet placed.
- Global placement takes about 50 minutes, so `make ci` took 57 minutes in a fresh clone of
  bab6b45 with an empty environment, against its aim of 20 minutes.
- Clock trees, routing, the GDS, the whole sign-off run in both modes, hold, IR drop, and the
  project's own scripts for skew, insertion, hold buffers and scan shift are the next milestone.
  RTL is not frozen and the outline is not fixed.


## Using the repository

You need the tools installed on this machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off and is not part of this repository. The PDK is sky130A under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the model's self-checks, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement with scan stitching, detailed placement and the slow-corner timing report |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `signoff run signoff/kathakali_eqt.toml` | the whole sign-off run |

`build/` holds every output and is never committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, map format, lane pipeline, reports and
  clocking.
- `doc/interface.rst`: ports, registers, address map, collisions and resets.
- `doc/floorplan.rst` and `doc/constraints.rst`: the floorplan and the constraints by mode.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst` and `model/README.rst`: the bench's runs and the model.
- `runs/`: the table of runs and a record of each run that decided something.
