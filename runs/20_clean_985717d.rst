Run 20: 985717d from an empty build folder
==========================================

Commit 985717d (flow of 4f9f768: lane 0's output rows lifted, the pads that every tap carried
taken off, the ECO's 50 ps setup margin; RTL 861c634), built with ``make signoff`` in a fresh
clone with an empty build folder, at 8 threads and 14 for the routing stages and the ECO. It
ran beside run 21 and the clock tree trials, from the ECO on at a lower priority than run 21,
so its stage times are upper bounds. Its placement, clock tree and global route repeat those of
run 19, the same flow resumed at the shift stage from a clock tree trial folder and stopped
during its ECO to free the machine for run 21, figure for figure (global route: setup
-0.065 ns on 5 endpoints in both), which shows the stages repeat at a pinned thread count.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure (ss unless named)
   * - synthesis, floorplan, power grid, scan
     - 84 s, 6 s, 13 s, 5 s
     -
   * - global placement
     - 1,560 s
     -
   * - detailed placement
     - 166 s
     -
   * - clock tree
     - 562 s
     - latest register clk_core 3.323, clk_fab 3.247 ns; means 2.992, 2.943 ns (placement
       parasitics)
   * - shift hold
     - 70 s
     -
   * - global route
     - 813 s
     - setup -0.065 ns (5 endpoints), hold +0.093 ns; 0 overflowed edges
   * - detailed route
     - 2,009 s
     -
   * - ECO
     - 5,898 s
     - on its own extraction, from 5 setup endpoints below 50 ps and 1,011 slew violations to 1
       setup endpoint below 50 ps, no hold endpoint below 20 ps in either mode and 4 slew
       violations
   * - final, GDS
     - 52 s, 14 s
     -

Sign-off
--------

``make signoff`` ran the sign-off run (DRC 3,397 s, LVS 2,113 s) and then the own checks::

   SIGNOFF FAIL kathakali_eqt (not signed off): 25 passed; failed: slack, record; open: clocks,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

   FAIL  slack   fail pending/*: nothing fails under the pending row kathakali_eqt:slack:
                 remove the row
   FAIL  record  fail excepted_endpoints: 3796, recorded as 3862 (within 0.02)
   OPEN  clocks  fail slew/func/tt_025C_1v80: 284.88 ps (at most 150),
                 u_lane1/u_writeback1/held_data[31]_reg/CLK; 138 of 11331 pins over
   OPEN  electrical  fail slew/func/ss_100C_1v60: 4 pins over; worst
                 clkbuf_1_1__f_clk_fab_tap_w3/A 0.5213 ns (at most 0.5), ANTENNA_427/DIODE
                 0.5212 ns (at most 0.5)

Slack is met: setup +0.044 ns and hold +0.055 ns (the record's figures), so the check fails
only on the pending row that still calls it open. The record check fails on the excepted
endpoints alone; the wire length (5.417 m) and the other figures stay within their bounds.
DRC, LVS, routing, rtl, equivalence, antenna (none), IR drop and the bench pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18 (ef5bcba, sign-off cut short)
     - Run 20 (985717d)
   * - setup at ss, func
     - -0.016 ns, 1 endpoint
     - +0.044 ns
   * - hold, worst over corners and modes
     - -0.004 ns at ff in shift, 1 endpoint
     - +0.055 ns
   * - clock-pin slew at tt
     - 317 ps, 141 pins
     - 285 ps, 138 pins (lane 1's held write-back registers worst)
   * - pin slew over 0.5 ns at ss
     - 18 pins (under ``clk_core_tap_w3_1``)
     - 4 pins, all on ``clk_fab_tap_w3_net``: 0.25 pF of wire from the tap in the band to two
       first-level buffers 545 um south, 0.52 ns at ss
   * - own clock report at ss (limit 3.5 ns, skew 0.6 ns)
     - not run
     - insertion passes: clk_core 3.328, clk_fab 3.404 ns (run 17: 3.837, 3.885); skew fails:
       clk_core 0.684 ns (earliest ``u_lane1/write_valid_18`` on its tap, 2.643 ns), clk_fab
       0.637 ns (coef_bank1's dout capture registers, 2.767 to 3.404 ns); tt and ff pass
   * - own checks otherwise
     - not run
     - scan flush, reset check, hold report pass; hold buffers and delay cells 0.44% of cell
       area at final (0.36% after the tree, 0.41% from global route)

Run 21 carries the fixes that follow from run 18 (``runs/18_clean_ef5bcba.rst``): roots that
stay, split leaves and the early register's buffer.
