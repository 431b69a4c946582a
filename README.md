# Kathakali-EQT

Kathakali-EQT is the DOCSIS 3.1 upstream burst timing and equalizer training engine of one
OFDMA channel: bins from the FFT cross into the core clock, are tagged from the MAP processor's
burst map, and are equalized, sliced and LMS-trained by two lanes in step, one bin per lane per
81.92 MHz cycle. Preamble bins train the one-tap weights and give per-burst timing, frequency,
power and MER reports. It is a flat block, `kathakali_eqt`, on sky130hd with four clocks, nine
SRAM macros and eight scan chains.

![routed layout](runs/08_final.png)

**Status: not signed off.** The design is routed to a GDS at full size and has had its first
whole sign-off run, in both modes at all three corners (`runs/08_routed_pass.rst`): SIGNOFF
FAIL, with rtl, routing, antenna, drc, lvs, slack, clocks and electrical open in
`signoff/pending`, and fifteen more checks failing only on pending rows that had nothing
left under them, since removed. That pass took the RTL of commit ebc0931 with
the flow of commit a0568e6, but with three settings eased to finish inside one session: global
placement without timing weights, no antenna-repair rounds after the detailed route and no ECO
round. Its timing, routing and clock figures are therefore worse than the default flow's would
be. Routed and sign-off figures below come from that run; placement and tree figures with
timing-weighted placement come from `runs/06` and `runs/07` (RTL ebc0931, flow a7a57c4 and
35fe025); bench, coverage and mutants from the same sign-off run.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| setup at ss_100C_1v60 | WNS >= 0 | routed (sign-off): -2.908 ns, 555 of 23,078 endpoints; placed with timing weights: clk_core +0.052, clk_fab +0.340 ns (ideal clocks), after that tree clk_core -0.009 (1 endpoint), clk_fab +0.044 ns | runs/08 (a0568e6), runs/06, runs/07 |
| hold at ss, tt and ff in func and shift | >= 0 | routed (sign-off): -0.653 ns at ss, -0.489 at tt, -0.296 at ff (up to 69 endpoints); removal -0.190 ns on one AHB register | runs/08 (a0568e6) |
| throughput | >= 163.8 M bins/s | 163.84 | bench workload, signoff on a7a57c4 |
| latency, FIFO read to demapper | <= 12 cycles | 11 | bench workload, signoff on a7a57c4 |
| skew in each domain | <= 0.6 ns | routed at ss: clk_core 1.512, clk_fab 1.828, clk_smp 0.300, clk_ts 0.182 ns; at ff clk_core 0.868, clk_fab 1.180 ns | runs/08, scripts/clock_report.tcl |
| insertion delay | <= 3.5 ns core/fab, 3.0 ns smp/ts | routed, latest register at ss: clk_core 4.071, clk_fab 4.439, clk_smp 2.731, clk_ts 2.667 ns | runs/08, scripts/clock_report.tcl |
| hold buffers and delay cells | <= 8% of cell area | 0.40% (357 cells) | runs/08, scripts/area_report.tcl |
| static IR drop | <= 3% per rail | 0.64% VPWR, 0.61% VGND at 162 mW, fed at the strap ends (estimate: typical-only SRAM power) | runs/08, signoff ir |
| global route overflow | 0 | 650 edges (placed without timing weights); 80 with timing weights (stopped attempt) | runs/08 |
| utilization at the floorplan | 45% | 44.97% at the floorplan; 48.95% standard cells and macros as routed | runs/06, runs/08 |
| outline | 5:1 | 5721.48 x 1145.12 um at the frozen netlist | runs/06 |
| cells as placed | about 38,000 (plan estimate) | about 100,000 | runs/06, runs/08 |
| synthesized cells | <= 114,000 (1.5 x 76,000) | 86,878 | runs/06 |
| RTL coverage | >= 90% lines and branches | passes (signoff coverage) | signoff run of runs/08 |
| mutants | >= 85% of 30, >= 70% of 20 control | passes (28 of 30, 20 of 20) | signoff run of runs/08 (`runs/03`) |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`) with the review findings answered
  (`doc/design_review.rst`).
- The bit-exact reference model and its generated cases; the full RTL with all nine SRAMs.
- The self-checking testbench (eleven runs), coverage and mutants (28 of 30, 20 of 20), passing
  in the sign-off run of `runs/08`; `make ci` runs the coverage check at its 90% bar.
- Constraints for func and shift, `design.json` and the sign-off configuration, with the
  supply feed points at the strap ends.
- The flow from synthesis to GDS, one script per stage (`doc/implementation.rst`): designed
  clock trunks with the SRAM clock pins on the register leaves and the clk_smp and clk_ts roots
  padded towards the clk_core mean (review finding R7), shift-mode hold repair, global and
  detailed routing with antenna repair, an ECO stage on extracted parasitics, fill,
  stream-out and hand-off views.
- A routed GDS of the full design and a whole sign-off run in both modes at all three corners
  (`runs/08`). In that run the lock, design, size, bench, coverage, mutants, gatesim, equiv,
  structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc,
  constrained and exceptions checks found nothing failing.
- The project's own checks (`make own_checks`): scan flush on the routed netlist (8 chains,
  11,253 flops, pass), four-state reset check (pass), hold-buffer share (0.40%, pass), clock
  insertion and skew, and hold by domain pair and SRAM pin.

Open, each also in `signoff/pending` with its figure:

- Timing of the routed design: setup -2.908 ns at ss, hold to -0.653 ns, removal -0.190 ns,
  pin slew and capacitance, clock slew and port skew (`runs/08`). The pass was placed without
  timing weights; the default flow places with them (+0.052 ns after placement in `runs/06`).
- Clock trees on routed wires: clk_core 4.071 ns and clk_fab 4.439 ns latest at ss, skew 1.5 and
  1.8 ns. On placement parasitics after the tree the latest registers were at 3.312 and
  3.288 ns; the routed trees lose the limits on detours around the congested macro channels.
- Global route: 650 overflowed edges in this pass (80 in the stopped timing-weighted attempt),
  in the passage beside report_ram1 and the south strip beside lane 0 (`runs/07`, `runs/08`).
  The overflow leaves four nets on met5 over the macros, which give the 39 routing markers, the
  8 shorts and the one LVS short.
- Antennas: 776 nets, since this pass left out the diode rounds after the detailed route,
  whose first round alone ran past an hour. The repair at global route stays in the router's
  rerouting while overflow is left (`runs/07`).
- ECO: the one round on this pass touched 7,066 nets and its detailed route did not converge in
  50 minutes; it serves only a handful of endpoints (`runs/08`).
- The rtl check: 81 map-loader buffer registers are paired wrongly or differ; not traced.
- The FIFO head through the classifier's port-0 address into the AHB slave's collision compare
  (`u_ahb/state`, `u_ahb/sram_csb1`) missed by 1.24 ns after the tree in this pass. See RTL
  freeze.
- Timing-weighted global placement takes one to two hours on the full design (3,664 s in run 06,
  7,400 s in run 07). CI therefore places without timing weights.
- Clock-pin slew at every clock-tree pin is not an own check: the constraints set no
  `set_max_transition -clock_path`, and sign-off's clocks check judges clock slew.

## RTL freeze

The RTL is frozen at commit ebc0931. Every later change under `rtl/` names, in its commit
message, the report, review finding or failing test that calls for it. The change that the
tree-stage timing pointed to, a shorter path from the FIFO head through the classifier into the
AHB slave's collision compare, is not made yet. With timing-weighted placement that path met
after the tree (+0.044 ns, `runs/07`); in the pass of `runs/08`, placed without timing weights,
it missed by 1.242 ns after a tree within its insertion limit, 1.3 ns of it four wire buffers
between the ingress FIFO and the classifier. Its miss on a default-flow routed run is to be the
report that calls for the change.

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
