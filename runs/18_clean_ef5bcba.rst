Run 18: ef5bcba from an empty build folder, sign-off cut short
===============================================================

Commit ef5bcba (flow: lane 0's output row registers lifted out of the edge channel, the
overshooting clk_core/clk_fab balance buffer taken out; RTL 861c634), built with ``make signoff``
in a fresh clone with an empty build folder, at 8 threads and 14 for the routing stages and the
ECO. The run shared the machine with run 17's sign-off and with trials, so its stage times are
upper bounds. The session ended while the sign-off run was going: the checks listed below
reported, and DRC, LVS, the routing, rtl and record checks and the own checks (``make
own_checks``) never ran, so the run has no verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure (ss unless named)
   * - synthesis, floorplan, power grid, scan
     - 71 s, 6 s, 11 s, 4 s
     -
   * - global placement
     - 1,744 s
     -
   * - detailed placement
     - 211 s
     -
   * - clock tree
     - 655 s
     - means clk_core 3.427, clk_fab 3.376 ns on placement parasitics
   * - shift hold
     - 55 s
     -
   * - global route
     - 847 s
     - setup 0.000 ns (0 endpoints below 0), hold +0.100 ns; 0 overflowed edges
   * - detailed route
     - 2,308 s
     -
   * - ECO
     - 4,670 s
     - on its own extraction, from 2 setup endpoints below 0, 1,167 slew violations and 1 shift
       hold endpoint below 20 ps to 1 setup endpoint below 0 (-0.016 ns), no hold endpoint
       below 20 ps in either mode and 18 slew violations
   * - final, GDS
     - 59 s, 15 s
     -

Sign-off checks that reported
-----------------------------

Passed: design, size, bench, structure, equiv, coverage, antenna, crossings, mutants, grid,
gatesim, parasitics, corners, macros, placement, power, exceptions, constrained, sdc, ir.
Open, with the tool's lines::

   OPEN  electrical   fail slew/func/ss_100C_1v60: 18 pins over; worst
         clkbuf_4_15__f_clk_core_tap_w3_1/A 0.5357 ns (at most 0.5)
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.01637 ns (at least 0),
         u_timestamp/timestamp_value[1]_reg/Q to u_classifier/stamp[23]_reg/D; 1 of 23226
         endpoints miss
                      fail hold/shift/ff_n40C_1v95: -0.003789 ns (at least 0), map_data[28] to
         u_map_loader/start[28]_reg/D; 1 of 23228 endpoints miss
   OPEN  clocks       fail slew/func/tt_025C_1v80: 316.64 ps (at most 150),
         u_report_ram0/dout1[12]_reg/CLK; 141 of 11331 pins over

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17 (flow 8f9bdb9)
     - Run 18 (flow ef5bcba)
   * - setup at ss, func
     - -0.020 ns, 1 endpoint (ECO read +0.012 ns)
     - -0.016 ns, 1 endpoint, the timestamp count's 4.8 mm crossing to the classifier (ECO read
       -0.016 ns)
   * - hold, shift, at ff
     - +0.032 ns
     - -0.004 ns, 1 endpoint, an input port path (ECO read no endpoint below +0.020 ns)
   * - clock-pin slew at tt
     - 583 ps, 413 of 11,331 pins (lane 0's output rows)
     - 317 ps, 141 pins; lane 0's rows are gone from the list
   * - pin slew over 0.5 ns at ss
     - 110 pins, all on clock nets
     - 18 pins, all inputs of the 16 first-level buffers under ``clk_core_tap_w3_1``

Causes read on run 18's database
--------------------------------

Read with sign-off's SPEF of each corner and trial scripts in the build folder (not committed).

Clock-pin slew (141 pins at tt)
   The pins over 150 ps (149 counted over all four clocks) hang on 21 leaf nets of the tree
   builder whose registers lie on both sides of a macro row or along a macro edge:
   ``clknet_2_1__leaf_clk_fab_tap_w14`` spans y = 63 to 507 um (14 pins over, 317 ps; the SRAM
   dout capture registers of report_ram0 in the edge channel and registers in the band),
   ``clknet_4_8__leaf_clk_core_tap_w6_0`` y = 17 to 548 um (297 ps), lane 1's held write-back
   registers x = 3,028 to 3,868 um behind one leaf of ``u_lane1/u_writeback1/held_clock`` (283
   ps). Each of the 21 leaves spans 150 um or more (half-perimeter of its pins).

Pin slew at ss (18 pins)
   ``clk_core_tap_w3_1`` (clkbuf_16, in the band at y = 545 um) took the 16 first-level buffers
   of its tree when its root buffer was folded into it. Those buffers stand 300 to 560 um north
   (y = 861 to 1,103 um): 0.29 pF on one clkbuf_16, 0.45 ns at its output and 0.54 ns at the far
   inputs.

Hold in shift at ff (-0.004 ns)
   The ECO's extraction read every hold endpoint at +0.020 ns or more in both modes; sign-off's
   extraction differs by more than that on this path, as it did by 32 ps on run 17's setup path.

Trials at the clock tree stage
------------------------------

Each trial ran the clock tree stage on run 19's placement (4f9f768, the placement that run 20
also made from an empty folder) in a folder of its own, at 8 threads beside runs 20 and 19.
Latest registers are the stage log's, at ss on placement parasitics; clock pins over 150 ps at
tt and the early register's arrival come from a census script on the stage's database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Roots folded
     - Leaf groups split
     - Latest clk_core / clk_fab (ns)
     - Clock pins over 150 ps at tt
     - Note
   * - 4f9f768 as committed
     - 79
     - 0
     - 3.323 / 3.247
     - 121
     -
   * - far roots with more than 8 loads stay
     - 68
     - 0
     - 3.235 / 3.247
     - 120
     - write_valid_18 on its tap 1.12 ns before the latest clk_core register
   * - and leaves split at 150 um, clkbuf_8 after the leaf buffer
     - 68
     - 184
     - 3.466 / 3.467
     - not counted
     -
   * - and leaves split at 150 um, clones of the leaf buffer
     - 68
     - 184
     - 3.401 / 3.467
     - 2
     - 61 groups in the report unit's gated rows, whose latest register moved 3.032 to
       3.244 ns; every tap is lined up to that tree
   * - the same without the early register
     - 68
     - 184
     - 3.401 / 3.467
     - not counted
     - hold -0.033 ns on 5 FIFO entry endpoints after the stage's repair, setup +0.008 ns
       from write_valid_18
   * - leaves split at 250 um, write_valid_18 on its root's net
     - 68
     - 29
     - 3.235 / 3.247
     - 3
     - write_valid_18's pin at 0.29 ns (root net with 16 clkbuf_16 inputs)

acb508c takes the last row and gives write_valid_18 a clkbuf_4 of its own on its tap's net,
and raises the ECO's hold margins to 50 ps in both modes. Its clock tree stage, the first of
run 21, brought write_valid_18 in at 2.184 ns at ss against a clk_core latest of 3.258 ns,
1.07 ns apart, and was stopped at global route; fd83430 drives that buffer from the root's net
one stage above the leaf instead. Run 21 is fd83430 resumed at the clock tree stage from run
19's placement.
