Runs
====

One row per run that decided something. Timing is at the slow corner (ss, 1.60 V, 100 C) with
ideal clocks until the clock tree exists. Records are in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells and cell area
   * - ``01_first_synthesis.rst``
     - 252bb9f
     - synthesis
     -
     -
     -
     -
     -
     - 85,535 synthesized, 0.59 mm2
   * - ``02_placed_estimator.rst``
     - between 252bb9f and 8af03ba
     - detailed placement
     - -1.355
     - -21.815
     - not run
     - not run
     - not run
     - not counted
   * - ``03_mutants.rst``
     - 78efaff, a264f77
     - sources and bench
     -
     -
     -
     -
     -
     -
   * - ``04_placed_8e395c0.rst``
     - 8e395c0
     - detailed placement
     - 0.099
     - 0.000
     - not run
     - not run
     - not run
     - 98,557 placed, 0.60 mm2 at synthesis
   * - ``05_clock_tree_trials.rst``
     - 8e395c0 placement, flow 61b6e0e to a7a57c4
     - trial: clock tree to layout checks
     - +0.049 (routed, extracted)
     - 0.000
     - +0.022 ns
     - 0
     - 0 router markers; 1 npc.2 in sign-off DRC
     - not counted
   * - ``06_full_pass.rst``
     - ebc0931 RTL, flow a7a57c4
     - global route
     - -1.210 (after the tree)
     - -194.284
     - +0.099 ns (placement parasitics)
     - 119
     - not run
     - 86,878 synthesized, 2.88 mm2 with macros
   * - ``07_designed_trunk.rst``
     - ebc0931 RTL, flow 35fe025
     - clock tree; global route (85 overflow)
     - -0.009 (after the tree)
     - -0.009
     - +0.100 ns (placement parasitics)
     - 85
     - not run
     - 1,903 clock cells, 103 + 278 hold cells
   * - ``08_routed_pass.rst``
     - ebc0931 RTL, flow a0568e6 (placed without timing weights, no antenna rounds, no ECO round)
     - GDS and whole sign-off run
     - -2.908 (sign-off, ss)
     - -339.3 (555 endpoints)
     - -0.653 ns at ss, -0.296 ns at ff (sign-off)
     - 650
     - 39 routing markers, 8 shorts; 1 m5.2 in sign-off DRC
     - about 100,000 cells, 48.95% with macros
   * - ``09_rtl_check.rst``
     - RTL fb2d434, synthesis 2f6cfe8
     - synthesis and floorplan
     -
     -
     -
     -
     -
     - 86,674 synthesized; rtl check passes on that netlist
   * - ``10_mapping_and_density.rst``
     - RTL 3a27f57 to 0b95567, flow 2064668
     - detailed placement and probe global routes
     - -0.715 (8,000 ps map, density 0.55), -2.030 (density 0.33, run 11's placement)
     -
     -
     - 15 (density 0.33, without timing weights); see run 11
     -
     - 80,990 synthesized, 559,835 um2 of cells
   * - ``11_report_srams_south.rst``
     - dd384c6 RTL, flow 32ad982 (no antenna rounds, no ECO round)
     - GDS and whole sign-off run
     - -2.265 (sign-off, ss)
     - -111.9 (317 endpoints)
     - -0.630 ns at ss, -0.248 ns at ff (1 or 2 endpoints, sign-off)
     - 71 (0 in the probe route before the tree)
     - 0 router markers; sign-off DRC and LVS clean
     - 81,028 synthesized
   * - ``12_read_bus_chain.rst``
     - 861c634 RTL, flow daaf853
     - detailed route; ECO round stopped in the global router
     - -1.432 (global route), -1.393 (routed, extracted, before the ECO)
     -
     - +0.058 ns or better (global route)
     - 0
     - 0 router violations; antenna 7 nets after three rounds
     - 81,054 synthesized
   * - ``13_release_1_0.rst``
     - 861c634 RTL, flow 6b214c2 (release 1.0)
     - GDS, whole sign-off run and hand-off views
     - -0.315 (sign-off, ss)
     - -2.046 (18 endpoints)
     - -0.035 ns at ff in shift (2 endpoints); func passes (sign-off)
     - 0
     - 0 router violations; sign-off DRC and LVS clean; 1 antenna net
     - 81,359 synthesized, 108,102 placed, 940,812 um2 of cells
   * - ``14_closure.rst``
     - 861c634 RTL, flow ceae691
     - GDS and whole sign-off run
     - -0.098 (sign-off, ss)
     - -0.140 (2 endpoints)
     - -0.040 ns at ff in shift (2 map_data inputs); func passes (sign-off)
     - 0
     - 0 router violations; sign-off DRC and LVS clean; 4 antenna nets
     - 81,359 synthesized, 108,556 placed, 954,846 um2 of cells
   * - ``15_closure.rst``
     - 861c634 RTL, flow f26cbdf
     - GDS and whole sign-off run
     - -0.014 (sign-off, ss)
     - -0.020 (2 endpoints)
     - -0.014 ns at ff in func and shift (1 scan input of lane 0's output rows) (sign-off)
     - 0
     - 0 router violations; sign-off DRC and LVS clean; 1 antenna net
     - 81,359 synthesized, 955,395 um2 of cells
   * - ``16_eco_order.rst``
     - 861c634 RTL, flow 153259b (ECO from run 15's route)
     - GDS and whole sign-off run
     - -0.003 (sign-off, ss)
     - -0.003 (1 endpoint)
     - passes, +0.049 ns at ff (sign-off)
     - 0
     - 0 router violations; sign-off DRC and LVS clean; no antenna net
     - 81,359 synthesized, 955,480 um2 of cells
   * - ``17_timestamp_and_slew.rst``
     - 861c634 RTL, flow 8f9bdb9 (from run 14's global placement)
     - GDS and whole sign-off run
     - -0.020 (sign-off, ss)
     - -0.020 (1 endpoint)
     - passes, +0.032 ns at ff in shift (sign-off)
     - 0
     - 0 router violations; sign-off DRC and LVS clean; no antenna net
     - 81,359 synthesized, 949,840 um2 of cells
   * - ``18_clean_ef5bcba.rst``
     - ef5bcba, from an empty build folder
     - GDS; sign-off run cut short by the session's end (no DRC, LVS or verdict)
     - -0.016 (sign-off, ss)
     - -0.016 (1 endpoint)
     - -0.004 ns at ff in shift, 1 endpoint (sign-off)
     - 0
     - not run
     - 81,359 synthesized
   * - ``20_clean_985717d.rst``
     - 985717d, from an empty build folder
     - GDS and whole sign-off run
     - +0.044 (sign-off)
     - 0.000
     - passes, +0.055 ns (sign-off)
     - 0
     - sign-off DRC and LVS clean; no antenna net
     - 81,359 synthesized, 943,260 um2 of cells
   * - ``21_roots_and_leaves.rst``
     - fd83430 (from run 20's placement)
     - GDS and whole sign-off run
     - +0.038 (sign-off)
     - 0.000
     - passes, +0.026 ns at ff in shift (sign-off)
     - 0
     - sign-off DRC and LVS clean; no antenna net
     - 81,359 synthesized, 946,837 um2 of cells
   * - ``24_routed_line_up.rst``
     - 3f96d06 (stages to the detailed route at 4a88384, empty folder)
     - GDS and whole sign-off run
     - +0.025 (sign-off)
     - 0.000
     - passes, +0.046 ns at ff in shift (sign-off)
     - 0
     - sign-off DRC and LVS clean; no antenna net
     - 81,359 synthesized, 951,158 um2 of cells
   * - ``25_clock_slew.rst``
     - b0dbab5, release 1.1 (stages to the detailed route at 6bc7163, ECO at b54d1d5, empty
       folder)
     - GDS, whole sign-off run and release run
     - +0.0013 (sign-off)
     - 0.000
     - passes, +0.047 ns at ff in shift (sign-off)
     - 0
     - sign-off DRC and LVS clean; no antenna net; no pin over the slew limit
     - 81,359 synthesized, 951,126 um2 of cells
   * - ``26_error_interrupt.rst``
     - eceeb31, release 1.2 (base stages from an empty folder at db5244e, ``make signoff`` at
       3a5845c)
     - release 1.1's GDS and sign-off, the functional ECO, its GDS and sign-off
     - +0.0102 (ECO sign-off)
     - 0.000
     - passes, +0.047 ns at ff in shift (ECO sign-off)
     - 0
     - sign-off DRC and LVS clean on both databases; 80 cells added, 21 removed, 0 moved
     - 81,378 synthesized, 951,471 um2 of cells

   * - ``27_release_1_3.rst``
     - c1ec2c5, release 1.3 (layout from rtl/ at 7044b22, empty folder; skew stage at ac22a39)
     - GDS, sign-off run, own checks and hand-off views
     - +0.0610 (sign-off)
     - 0.000
     - passes, +0.0529 ns at ff in func (sign-off)
     - 0
     - sign-off DRC and LVS clean; no antenna net; clk_smp skew 0.611 ns before the skew stage
     - 81,371 synthesized, 952,327 um2 of cells

   * - ``28_report_flags.rst``
     - 9076f88
     - sources and bench
     -
     -
     -
     -
     -
     -

Release 1.3
-----------

Release 1.3 is commit c1ec2c5, and it is signed off. Run 27 (``27_release_1_3.rst``) laid the block
out from ``rtl/`` at 7044b22 in a fresh clone with an empty build folder, and the skew stage of
ac22a39 padded clk_smp's free branch. ``signoff run --record`` on that database gave SIGNOFF PASS,
``make signoff`` at c1ec2c5 gave SIGNOFF PASS with the record check (29 passed), and every own
check, ``make handoff`` and ``make handoff_check`` passed on it. Releases 1.1 and 1.2 are
superseded.

Release 1.2
-----------

Release 1.2 is commit eceeb31, and it is signed off. It adds the error interrupt as a functional
ECO on release 1.1's final database (``26_error_interrupt.rst``). The base stages ran from an
empty build folder in a fresh clone and rebuilt release 1.1's database byte for byte, and
``make signoff`` then gave SIGNOFF PASS for both configurations, with every own check passing
on both databases.

Release 1.1
-----------

Release 1.1 is commit b0dbab5, and it is signed off. Its run, run 25 (``25_clock_slew.rst``, flow
b54d1d5, RTL 861c634), took a fresh clone with an empty build folder to the GDS. The clone ran the
stages up to the detailed route at 6bc7163, then took b54d1d5, which changes only the ECO, and ran
the ECO. It then took b0dbab5, which renews ``runs/signoff.csv`` and ``signoff/pending`` and
changes no flow file, and ``make signoff`` ran the final stage, the GDS, the sign-off run and the
own checks. The routed database is byte for byte run 23's and run 24's, and a second copy of the
ECO (run 25a) wrote the same ``eco.odb`` byte for byte.

``make signoff`` gave SIGNOFF PASS, and every own check passed. ``signoff run
signoff/kathakali_eqt.toml --release`` gave SIGNOFF PASS, and ``make handoff`` and ``make
handoff_check`` passed. Release 1.0 (commit 6b214c2, run 13, ``13_release_1_0.rst``) was not
signed off and is superseded.

.. list-table:: Run 25 against earlier runs (sign-off unless named)
   :header-rows: 1

   * - Check
     - Run 25
     - Run 24
     - Earlier
   * - slack, worst over corners and modes
     - met, setup +0.0013 ns at ss, hold +0.047 ns at ff in shift
     - setup +0.025 ns, hold +0.046 ns
     - release 1.0: setup -0.315 ns on 18 endpoints
   * - pin slew over 0.5 ns (electrical)
     - none at any corner, worst 0.484 ns at ss on an SRAM address pin
     - 11 pins, worst 0.55 ns
     - run 21: 68 pins, release 1.0: 2,953
   * - clock-pin slew at tt (clocks)
     - at most 135 ps against 150 ps, port skew passes at every corner
     - passes
     - run 21: 197 ps on 1 pin, release 1.0: 703 ps on 2,144
   * - antenna
     - no net
     - no net
     - release 1.0: 1 net
   * - own clock report at ss, latest register and skew
     - clk_core 3.143 and 0.470 ns, clk_fab 3.294 and 0.532 ns
     - clk_core 3.201 and 0.520 ns, clk_fab 3.229 and 0.469 ns
     - run 21: clk_fab skew 0.731 ns

The setup margin is thin. The worst path runs from the timestamp unit's output register through
twelve wire buffers (4.3 ns) to the classifier's stamp compare.

The ECO of b54d1d5 mends the clock nets over the slew limit on the routed wires before it lines
the taps up. It puts repeaters along the tap nets that drop 600 um past a coefficient bank, a
clone beside the overloaded root of lane 1's held write-back tree, and clkinv_16 in place of two
tap inverters. A data net's part-way buffer follows the routed wire where the straight halfway
point lies on a macro.

Every other sign-off check passed, DRC, LVS, the rtl check, IR drop and the bench among them.
Every own check passes too, namely the scan flush, the four-state reset check, the hold report,
the hold-buffer share (0.58%) and the clock report.

History of the sign-off checks
------------------------------

Every check below passes in runs 25 and 27. Each note says since when it has passed and which
change closed it.

- Slack has been met at every corner in both modes in runs 20, 21, 24, 25 and 27 (their figures are
  in the table of runs), with the ECO's 50 ps margins of c8b9cde and acb508c.
- Hold passes at every corner in both modes in runs 16, 17, 20, 21, 24, 25 and 27. Run 15 missed by
  0.014 ns at ff on one scan input, after its ECO's second round made two clock gates larger
  behind its own hold repair, and 153259b makes them larger ahead of it. Run 14's shift misses
  at the map_data inputs pass since run 15, whose ECO lists shift-hold endpoints in a session
  with the shift constraints and delays them.
- Pin slew (electrical) has no pin over 0.5 ns in runs 25 and 27. In run 27 the skew stage's
  second version gave an SRAM read net a 22nd diode at 0.633 ns, and its third takes no antenna
  margin. The ECO of b54d1d5 mends the clock
  nets over the limit on the routed wires (repeaters along the two clk_fab tap nets that drop
  past a coefficient bank, a clone beside lane 1's held write-back root, clkinv_16 for two tap
  inverters) and puts a data net's part-way buffer on its routed wire where the straight
  halfway point lies on a macro. Its row in ``signoff/pending`` is gone.
- Clock-pin slew and port skew (clocks) pass in runs 24 and 25, since ff75fbc splits lone far
  registers and far groups of a leaf onto buffers of their own. Its row in ``signoff/pending``
  is gone.
- The own clock report finds insertion delay and skew within their limits for every tree at
  every corner in both modes in runs 24, 25 and 27, since the ECO of 3f96d06 lines the trunk taps
  up again on the routed wires. In run 27 clk_smp's CTS-built tree read 0.611 ns at ss after the
  ECO, and the skew stage of ac22a39 pads its free branch (0.384 ns).
- Antenna finds no net in runs 16 to 25. Run 14's four met5 nets, which no number of diodes
  mends, take a buffer beside their pins since run 15, and diode rounds now follow the ECO's last
  reroute.
- The global route has had no overflow with timing-weighted placement since the one read bus of
  861c634 (``12_read_bus_chain.rst`` to ``15_closure.rst``).
- Routing, DRC, LVS, the rtl check, equivalence, crossings, the grid, IR drop (0.58% on VPWR at
  172.7 mW, an estimate resting on the SRAMs' typical-only power), port skew, capacitance and the
  gate-level bench pass in runs 20, 21, 24 and 25, as in runs 13 to 17.

Stage times
-----------

Times are as each run record gives them. An empty cell was not recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Stages
     - Stage time
     - ECO
     - Sign-off run
     - Own checks
   * - 13 (release 1.0)
     - empty build folder to the end of the sign-off run
     - about 2 h 10 min, sign-off run included
     -
     -
     - 20 min more
   * - 15
     - clock tree to GDS
     - about 109 min
     - 64 min in its two rounds
     - 40 min
     -
   * - 17
     - detailed placement to GDS, with trials beside it
     - about 143 min
     - 92 min
     -
     -
   * - 20
     - empty build folder to GDS, beside run 21 and trials
     - 3 h 8 min
     - 98 min
     - about 57 min
     -
   * - 24
     - empty build folder to GDS
     - 2 h 23 min
     - 68 min
     - about 45 min
     - 23 min
   * - 25
     - empty build folder to GDS, with a second ECO (run 25a) beside its detailed route and ECO
     - 3 h 33 min
     - 6,466 s
     -
     - 13 min
   * - 26
     - empty build folder to release 1.1's GDS, beside trial ECOs and their sign-off runs; then
       release 1.2's functional ECO beside release 1.1's sign-off run
     - 2 h 49 min (sum of the stage times)
     - 5,455 s (release 1.1's timing ECO); 1,157 s (release 1.2's functional ECO)
     - 44 min (release 1.1's, at 7 jobs, DRC 2,657 s)
     -
   * - 27
     - empty build folder to GDS, then the skew stage three times, the final stage and the GDS
     - 2 h 32 min to the first GDS (sum of the stage times)
     - 4,569 s; skew stage 882 s
     - 47 min on the ECO database (DRC 2,827 s); 48 min on the final one (DRC 2,522 s), each at 12 jobs beside the own checks and hand-off
     - about 27 min beside a sign-off run
