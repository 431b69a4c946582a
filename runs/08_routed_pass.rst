Routed pass and the first whole sign-off run
============================================

This run takes the RTL of commit ebc0931 (frozen) through every stage to the
GDS with the flow of commit cb16511 (a0568e6 from the final stage on, see
"Final database and GDS"), and then through the whole sign-off run
and the project's own checks. It was started from an empty build folder with::

   make signoff GLOBAL_SCRIPT=flow/ci_global_place.tcl

and, after the detailed route below, restarted from the saved global route
with::

   make signoff GLOBAL_SCRIPT=flow/ci_global_place.tcl ROUTE_ANTENNA_ROUNDS=0 ECO_ROUNDS=1

Three settings differ from the flow's defaults, each to reach the sign-off
run inside one working session, and each makes the result worse than the
default flow would:

- global placement without timing weights (``flow/ci_global_place.tcl``, as
  in CI): 84 s against one to two hours;
- no antenna repair after the detailed route (``ROUTE_ANTENNA_ROUNDS=0``,
  default 3): see "Detailed route";
- one ECO round (``ECO_ROUNDS=1``, default 2).

An earlier attempt on flow 94fd317, with timing-weighted placement, reached
the detailed route and was stopped by a machine restart; its logs are lost,
and its global-route figures (80 overflowed edges; clk_core -3.159 ns,
clk_fab -0.940 ns on global-route parasitics) are quoted from the notes taken
while it ran. Timing is at
ss_100C_1v60 and ff_n40C_1v95 together inside the flow; sign-off reads each
corner alone. The flow runs at 8 threads, the routing stages at 14.

Placement
---------

Synthesis took 73 s, global placement 84 s. Detailed placement, with its
slew, capacitance and timing repair, took 2,544 s; the design area is
3,160,281 um2 with the macros (49% of the core).

.. table:: Setup at ss after detailed placement, ideal clocks (ns)

   ========  ===================  =========================
   clock     this run (no TD)     run 06 (timing-weighted)
   ========  ===================  =========================
   clk_core  -2.504 (417 ep.)     +0.052
   clk_smp   +3.927               +3.698
   clk_fab   -3.635 (10 ep.)      +0.340
   clk_ts    +45.218              +43.090
   ========  ===================  =========================

Without timing weights the placer leaves long wires on the classifier and on
the FIFO head to the AHB slave, which the repair after placement does not
win back. Timing-weighted placement stays the flow's default.

Clock trees
-----------

The designed trunks, the leaf padding and the R7 root padding ran as
designed (482 s). Mean register arrival at ss: clk_core 3.000 ns, clk_fab
2.987 ns, clk_smp 2.538 ns (2 pad buffers), clk_ts 2.540 ns (9 pad buffers,
from 0.781 ns); at ff 1.204, 1.209, 0.975 and 0.956 ns. Latest register at
ss after the leaf padding: clk_core 3.312 ns, clk_fab 3.288 ns, clk_smp
2.777 ns, clk_ts 2.629 ns. Timing repair after the tree added 90 buffers and
286 hold buffers; the stage ended at:

.. table:: After the tree, placement parasitics (ns)

   ========  ========================  ==============
   clock     setup WNS / TNS, ep.      hold WNS
   ========  ========================  ==============
   clk_core  -0.048 / -0.303, 9        +0.098
   clk_smp   +2.575                    +0.102
   clk_fab   -1.242 / -11.172, 10      +0.107
   clk_ts    +45.321                   +0.192
   ========  ========================  ==============

The clk_core misses are map_data inputs into the map loader (48 ps). The
clk_fab misses all start at the FIFO head (``u_ingress/fifo_entry``, clk_core)
and run through the classifier's port-0 address logic into the AHB slave's
collision compare and on to ``u_ahb/state`` and ``u_ahb/sram_csb1``: 11.5 ns
of data path, 1.3 ns of it four wire buffers between the ingress FIFO and the
classifier. The shift-hold stage added 59 hold buffers (51 endpoints) and
ended with clk_scan hold at +0.100 ns.

Global route
------------

The global route took 1,220 s and left **650 overflowed edges** (met1 83,
met2 119, met3 242, met4 156, met5 50), against 80 in the timing-weighted
attempt. Many of them are edges of zero capacity over macros: a clk_fab leaf
(``clknet_1_1__leaf_clk_fab_tap_w8``) from a buffer south of report_ram1 to
the report_ram1 read registers in the north strip, and wire-buffer nets that
cross coef_bank0 and the south strip beside lane 0. Repairs on placement
parasitics resized 291 cells and added 116 buffers, then 26 more and 9 hold
buffers. On global-route parasitics:

.. table:: Global route, repairs on placement parasitics (ns)

   ========  ============================  =========================
   clock     setup WNS / TNS, ep.          hold WNS / TNS, ep.
   ========  ============================  =========================
   clk_core  -1.994 / -277.680, 561        -0.296 / -7.228, 119
   clk_smp   +2.913                        +0.085
   clk_fab   -3.668 / -34.358, 10          -0.455 / -0.993, 10
   clk_ts    +45.290                       +0.204
   ========  ============================  =========================

The worst setup path ends in a wire buffer driving 0.876 pF with a 1.25 ns
slew and a second one at 2.48 ns, a detour of the congested route. The worst
hold paths are lane 0's write-back holding registers, whose clock arrives
0.57 ns after their source registers' at ff on these parasitics.

Detailed route
--------------

The detailed route at 14 threads went from 46,828 violations at its first
iteration to 44 at its last (41 met5 shorts, 2 met4 shorts, 1 met5 spacing),
in 41 minutes; the stage took 2,760 s. Every short lies on one of four nets
that cross a macro: ``net5753`` (coef_bank0's read register ``dout1[29]``
south of the bank to a wire buffer north of it), ``net4099`` (lane 0's
output row register to a wire buffer 380 um north), ``net4004`` (two wire
buffers 200 um apart across report_ram1) and the clk_fab leaf above. The
global route had taken them over the macros through edges of zero capacity,
and the detailed router ran them upright on met5 across the horizontal
supply straps, one short at each strap. They are the overflow's trace in the
layout and go when the overflow goes.

The router's antenna check then found 776 nets (935 pins) over the ratio.
With the default of three repair rounds, the first round inserted 3,290
diodes, and the reroute went from 35,292 violations to 502 in ten
iterations of up to five minutes each; at that rate the three rounds would
have ended well past the session's time. That build was stopped and the
stage run again without the rounds, so this pass carries the 776 nets. The
repair at global route was left out in the flow (9715687) because it stayed
in the global router's rerouting for over an hour with overflow left
(``runs/07``); with the overflow gone it is to be tried there again, ahead
of the detailed route.

ECO
---

On the routed wires, extracted by OpenRCX in a session of its own, 574 setup
endpoints were below 0 and 33 hold endpoints below the 0.02 ns margin. The
ECO round's repairs on the extracted parasitics:

- repair_design: 1,278 slew and 23 capacitance misses, 1,107 cells resized
  and 61 buffers on 1,223 nets;
- setup repair: 449 endpoints, WNS -2.754 to -1.980 ns, TNS -229.3 to
  -43.5 ns (the repair's own figures), 339 cells resized, 83 pin swaps and
  2 clones, stopping on ``u_ahb/state[1]_reg`` (the FIFO head path);
- hold repair: 33 endpoints, 36 hold buffers, worst hold +0.022 ns.

Those changes touched 7,066 nets, and their detailed route started at 47,085
violations and ran at about four of fourteen threads: after 50 minutes, four
iterations, it still had 15,632. That build was stopped, and the pass went on
without the ECO (``ECO_ROUNDS=0``): the stage then only extracts the routed
wires and reports. The ECO as written serves a handful of endpoints, as on
the trial of ``runs/05`` (11 hold buffers, 73 nets); it cannot carry a
design that reaches the route with this much to repair, and the slew repair
touches far more nets than the timing repair does.

Final database and GDS
----------------------

The ECO stage without rounds extracted the routed wires and reported (85 s)::

   timing: setup  clk_core       -1.644     -250.955        564
   timing: setup  clk_smp         3.148        0.000          0
   timing: setup  clk_fab        -2.421      -21.072         10
   timing: setup  clk_ts         45.322        0.000          0
   timing: hold   clk_core       -0.394       -4.414         23
   timing: hold   clk_smp         0.055        0.000          0
   timing: hold   clk_fab        -0.393       -0.937          4
   timing: hold   clk_ts          0.187        0.000          0

The first sign-off run on that final netlist stopped in every netlist check:
Yosys and Icarus refused it (``'clk_core_gate_e1' has already been
declared in this scope``), since the designed trunks name a buffer and the
net that it drives alike. The final stage now gives such nets a ``_net``
suffix (a0568e6; 91 nets), and the final stage and stream-out were run again
(50 s and 11 s) before the run below. The routed layout, without taps, fill
and supply straps, is ``08_final.png``: the upright met5 wires over
report_ram1 and coef_bank0 are the four crossing nets.

Sign-off run
------------

``signoff run signoff/kathakali_eqt.toml -j 14 --record`` on that database,
with the pending list of the previous commit (whose rows said "not routed
yet"). Failing items, as printed:

- slack: setup -2.908 ns at ss (555 of 23,078 endpoints, 339.3 ns in all),
  ``u_classifier/tag2_context_reg`` to ``u_classifier/bin_role[3]_reg``, whose
  wire buffer ``wire738`` takes 3.49 ns; hold -0.653 ns at ss (21 endpoints),
  -0.489 ns at tt (50), -0.296 ns at ff (67), worst
  ``u_coef_bank0/dout1[5]_reg`` to ``dout1[3]_reg/SCD`` (a scan path); removal
  -0.190 ns at ss on ``u_ahb/read_select[0]_reg`` from the clk_fab reset
  synchronizer; the shift mode repeats the hold figures;
- clocks: port skew clk_core 0.956 ns (limit 0.5) and clk_fab 1.136 ns
  (0.732) at ss, 0.557 and 0.738 ns at tt, clk_scan 1.311 ns (1.2) in shift at
  ss, each from one or two registers (``u_lane0/u_output/stored[2]``,
  ``u_ahb/read_select[0]``); clock slew 1,652.9 ps (limit 150) at tt on 2,178
  of 11,258 clock pins, worst at coef_bank0's read registers;
- electrical: pin slew over 0.5 ns on 7,677 pins at ss, 587 at tt and 164 at
  ff (worst ``wire4915/A`` 7.72 ns at ss); capacitance over on 21 pins at ss
  (``wire6750/X`` 694 fF against 495 fF) and 9 at tt, among them
  ``u_coef_bank0/u_ram/dout0[7]`` at 32.45 fF against 27.56 fF;
- routing: 39 rule markers (37 met5 shorts, 1 met4 short, 1 met5 spacing)
  and 8 shorts, all on the four crossing nets;
- antenna: 776 nets;
- lvs: one short, net5753 to the supplies, the same crossing;
- rtl: 81 of 11,222 registers differ and 9 map_ram port-0 inputs are
  undecided. All 81 are the map loader's four-word buffer, whose netlist names
  (``buffer_address[0][8]`` to ``[15]``, ``buffer_data[0][32]`` to ``[63]``)
  have no RTL partner while the RTL's ``map_write_address`` and
  ``map_write_data`` have none in the netlist; the equiv check (final against
  synthesized netlist) and gatesim on the same netlist pass. Not traced
  further in this run;
- every other failing item was a pending row with nothing left under it
  (gatesim, equiv, structure, crossings, placement, macros, grid, power, ir,
  corners, parasitics, sdc, constrained, exceptions); those rows are gone.

IR drop, fed at the strap ends, was 0.64% on VPWR and 0.61% on VGND at
162 mW: an estimate, since the SRAMs' power is only what their typical
Liberty gives.

Own checks
----------

``make own_checks`` on the same database, beside the sign-off run:

- scan_flush: 8 chains (1,406 or 1,407 flops, 5 lockup latches) flushed on
  the routed netlist in Icarus, 0 wrong and 0 unknown bits, in 187 s: pass;
- reset_xcheck: 14 register reads, no unknown control output after reset: pass;
- area_report: 357 hold and delay cells, 0.40% of standard-cell area (limit
  8%); utilization 48.95% of the core with standard cells and macros, 50.08%
  with taps: pass;
- clock_report: fails, at every corner in both modes (the shift figures are
  the same trees):

.. table:: Clock insertion and skew on the routed, extracted design (ns)

   ========  ==================  ==================  ==================
   clock     ss max / skew       tt max / skew       ff max / skew
   ========  ==================  ==================  ==================
   clk_core  4.071 / 1.512       2.548 / 1.051       1.926 / 0.868
   clk_fab   4.439 / 1.828       2.883 / 1.359       2.230 / 1.180
   clk_smp   2.731 / 0.300       1.547 / 0.167       1.054 / 0.111
   clk_ts    2.667 / 0.182       1.492 / 0.112       1.010 / 0.076
   ========  ==================  ==================  ==================

- hold_report: fails; in func at ff 102 clk_core-to-clk_core endpoints (worst
  -0.394 ns), 4 clk_fab to clk_fab (-0.474 ns), 4 clk_fab to clk_core, 2 from
  inputs; at ss 6 and 2. The own checks read OpenRCX parasitics, sign-off its
  own extraction, so their hold figures differ (-0.333 against -0.653 ns at
  ss).

What this pass shows
--------------------

- Placement without timing weights costs the design: 650 overflowed edges
  against 80, and a worse start at every later stage. The next pass places
  with timing weights, as the flow does by default.
- The overflow, not the trees, sets the routed clock figures: the trees met
  insertion on placement parasitics (3.312 and 3.288 ns latest) and reach
  4.1 and 4.4 ns routed, with the clk_fab leaf to report_ram1's read
  registers routed over the macro.
- The antenna repair and the ECO both need a design that reaches the route
  nearly clean: each of them reroutes enough nets to cost about as much as
  the first detailed route.

The DRC deck (2,068 s) found one marker, m5.2 spacing at (1730.98, 52.83),
net5753 beside a supply strap; density was not checked by the run. The run
ended::

   SIGNOFF FAIL kathakali_eqt (not signed off): 7 passed; failed: gatesim, equiv, structure,
   crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained,
   exceptions, record; open: rtl, routing, antenna, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

``record`` failed only on its pending row; the run wrote its 16 figures to
``runs/signoff.csv`` (setup -2.908 ns, hold -0.653 ns, 162.17 mW, 855,357 um2
of cells, 4.99 m of wire, 86,869 synthesized cells, latency 11 cycles,
163.84 M bins/s).
