Run 15: clock-pin slew of the skew buffers, ECO rounds for slew, antenna, shift hold and delay cells
====================================================================================================

RTL 861c634, as in runs 12 to 14. Flow 1f327f8 (clock tree) and f26cbdf (ECO), resumed at the
clock tree stage from run 14's detailed placement, whose inputs neither change (the Makefile
stamps a stage by the content of its scripts and settings; every database up to detailed
placement was compared byte for byte with run 14's), in a build folder of its own, at 8 threads
(the detailed route and the ECO at 14).

Causes read on run 14's database
--------------------------------

These were read on run 14's final database, its sign-off reports and sign-off's SPEF of each
corner, with trial scripts in the build folder (``build/trials``, not committed).

Clock-pin slew (495 of 11,331 pins over 150 ps at tt)
   Grouped by net, 513 register clock pins stand over 150 ps at tt on sign-off's SPEF of that
   corner. 291 of them hang on the buffers that the clock tree stage puts in front of early
   leaves (``clk_core_skew_*``): each such buffer stood beside the leaf's driver, up to 300 um
   from its registers, so its net carried that wire as well. ``clk_core_skew_1_1964041``, for
   example, drives 10 registers of lane 0's output rows from 300 um west of them, with 0.30 pF
   of wire and 285 ps at its own output. Most of the rest are leaves of the tree builder behind
   lane 0's output row gates, whose registers spread over 600 um upright: its four leaves per
   row are bands across the whole height (the tree builder's log: "Leaf buffers 0", sinks
   from y = 18 to 613 um), each driving 10 to 17 registers from the band's top.

Antenna (4 nets)
   All four break the side-area rule on met5 (ratio 13,931 against 11,320 at
   ``u_estimator/reference1[9]``). With diodes the kit lets that ratio grow to about 11,600 at
   most, however many diodes hang on the net, so the ECO's diode rounds could not mend them
   (up to 55 diodes each). A gate with a larger input area beside the pin can.

Pin slew (564 pins over 0.5 ns at ss)
   The ECO's one round repairs slew on the wires that it reads, and drives the nets that it
   makes without seeing their wires until they are routed; nothing after the round read them
   again.

Setup (-0.098 ns, 2 endpoints)
   The worst path ends in a ``dlygate4sd3_1`` of 1.19 ns in front of ``fifo_entry[51]``. The
   clock tree stage put it there for the hold of the clk_smp rows into that entry, which shift
   times (0.37 ns of hold slack at ff with it in place); it serves every path into the pin, the
   setup-critical path from the map loader too.

Shift hold (-0.040 ns, 2 endpoints)
   The repairs after the shift stage read the functional constraints only; the shift
   constraints measure the data ports from the mean arrival of all four trees.

Tap and trunk nets in the ECO's SPEF
   The designed trunks named a buffer and its output net alike until the final stage renamed
   the nets. In the ECO's extraction the SPEF reader took such a net's inner nodes
   (``clk_fab_tap_e14:34``) for pins of the instance ``clk_fab_tap_e14`` and dropped them:
   over 1,000 warnings (STA-1652) in the ECO log of run 14. Sign-off reads the renamed final
   database and was not affected.

Trials
------

Regrouping the registers of the tree builder's subtrees by place, without added cells, was
tried at the clock tree stage (measured with the stage cut short before the skew step, on
placement parasitics at ss, against the same point of run 14's flow; the trial script is not
committed):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest register under a tap
     - Register clock pins over 0.2 / 0.25 / 0.3 / 0.4 ns at ss
   * - run 14's flow
     - none
     - 3.624 ns
     - 591 / 369 / 130 / 14
   * - 15a
     - every buffer under a tap or gate moved to the middle of a group cut across the longer
       side; groups up to 1.5 times the largest leaf
     - 3.985 ns
     - not measured
   * - 15b
     - as 15a, the buffers on the tap or gate itself left in place
     - 3.863 ns
     - 1,228 / 479 / 158 / 1
   * - 15c
     - as 15b, groups no larger than the largest leaf
     - 3.766 ns
     - 1,010 / 266 / 61 / 1

Every variant made the latest register later, since the wires then run from the tap or gate
to the groups' middles instead of along the leaves, and fuller groups raised the count of
moderate slews. With the splits of run 13 (trial B) and run 14 (14b, 14c) this is the third
way of bounding the leaves that made the tree later; it was not taken. What was taken is the
skew buffers' place: standing amid their registers, they left 544 / 288 / 35 / 1 pins over
0.2 / 0.25 / 0.3 / 0.4 ns at the end of the clock tree stage, against 589 / 357 / 119 / 1 in run
14, with the same latest register (3.709 ns) and means (clk_core 3.406 ns at ss).

The ECO changes were first run on run 14's routed database (``build/t15e``, at 6 threads, at
low priority beside run 15, without the delay-cell step and the larger drivers): on its own
extraction the ECO went from 9 setup endpoints below 0 and 1,109 slew violations to 13 and 525
after the first round and 2 and 454 after the second; the antenna buffers took the same four
pins that sign-off had named, the second round's reroute of 621 nets ended with no routing
violation, and no shift-hold endpoint was left. Its database was not signed off.

ECO changes (f26cbdf)
---------------------

- Two rounds; a round runs while setup, hold, slew or capacitance violations or shift-hold
  endpoints are left, so the second reads the wires that the first one's repair made unseen.
- Shift hold: a session of its own (``flow/shift_check.tcl``) reads the shift constraints on the
  saved database and its extraction and lists the endpoints below 20 ps; each gets a
  dlygate4sd1_1 where its functional setup slack keeps 1.0 ns.
- Delay cells on failing setup paths take the shortest of dlygate4sd1_1, sd2_1 and sd3_1 whose
  output keeps the hold margin, with the crossings' hold cuts lifted (on run 14's ECO
  database, four dlygate4sd3_1 became dlygate4sd1_1 and hold stayed at +0.04 ns; run 15 had
  no delay cell on a failing path).
- A buf_8 beside each pin that still breaks an antenna rule after the diode rounds.
- After the diode rounds, the driver of each net over the slew limit takes a larger cell of
  its family, sized by the slew's excess, and those nets are routed again.

Run 15
------

Stage times at 8 threads, the detailed route and the ECO at 14 (the ECO shared the machine
with a CI run at low priority for 11 minutes):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 538 s
     - latest register under a tap 3.624 ns before the pads; mean clk_core 3.406, clk_fab
       3.377 ns at ss (as run 14); 96 nets renamed apart from their cells
   * - shift repair
     - 45 s
     - 20 endpoints, 43 delay cells
   * - global route
     - 677 s
     - 0 overflow; setup -0.104 ns (3 endpoints, inside lane 1's multiplier, launch clock
       0.47 ns after capture), hold +0.098 ns
   * - detailed route
     - 1,370 s
     - 0 violations; two diode rounds, no antenna net left
   * - ECO
     - 3,854 s
     - two rounds, see below
   * - fill and stream-out
     - 60 s
     -

``runs/15_congestion.png`` is the routing congestion map of run 15's global route
(``scripts/congestion_probe.tcl``, scaled to 1200 px by ImageMagick): the probe route found no
edge over capacity. ``runs/15_final.png`` is the routed layout.

On its own extraction the ECO read 4 setup endpoints below 0 and 1,013 slew violations on the
routed database (with no SPEF warning, where run 14's ECO log had over 1,000), 2 and 463 after
the first round and 2 and 313 after the second, with one hold endpoint at -0.014 ns. The first
round resized 324 cells and added 127 buffers for slew, 2 hold buffers, routed 1,836 nets
again, ran three diode rounds (23, 7 and 3 nets), put one antenna buffer before
``u_estimator/error1_square[12]`` and made 7 drivers larger. The second found one shift-hold
endpoint (``u_map_loader/start[26]``, +0.015 ns) and delayed it, routed 540 nets again with no
violation left, and made 8 of 31 slow drivers larger, two of them lane 0's output row gates
(sdlclkp_2 to sdlclkp_4). Those figures equal sign-off's below to the picosecond.

Sign-off of run 15
------------------

``make signoff`` resumed at the sign-off run (run 15's build folder took the place of the main
one) and ran for 40 min at 14 jobs, DRC 2,192 s of it::

   SIGNOFF FAIL kathakali_eqt (not signed off): 25 passed; failed: record; open: antenna,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The record check failed on the count of excepted endpoints only (3,856 against run 14's 3,860).
``runs/signoff.csv`` was renewed from this database as for run 14.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14 (flow ceae691)
     - Run 15 (flow f26cbdf)
   * - setup at ss, func
     - -0.098 ns, 2 endpoints (``u_map_loader/pending_bursts[1]`` to
       ``u_ingress/fifo_entry[51]``)
     - -0.014 ns, 2 endpoints, TNS -0.020 ns (``u_timestamp/timestamp_value[10]`` to
       ``u_classifier/stamp[27]``)
   * - setup at ss, shift
     - +0.407 ns
     - +0.298 ns
   * - hold, func, at ss / tt / ff
     - +0.237 / +0.061 / +0.001 ns
     - +0.242 / +0.026 / -0.014 ns (1 endpoint, the scan input of
       ``u_lane0/u_output/rows[141]`` from ``rows[333]``)
   * - hold, shift, at ff
     - -0.040 ns, 2 endpoints (``map_data`` into ``u_map_loader/start``)
     - -0.014 ns, the same one endpoint; the ``map_data`` inputs pass
   * - clock-pin slew at tt
     - 539 ps, 495 of 11,331 pins
     - 443 ps, 422 of 11,331 pins (``u_lane0/u_output/rows[305]``)
   * - port skew
     - passes
     - passes
   * - pin slew over 0.5 ns, ss / tt / ff
     - 564 / 49 / 0 pins
     - 313 / 26 / 0 pins (worst ``scan_en_buffer_0_41/A``, 0.880 ns at ss)
   * - capacitance
     - passes
     - passes
   * - antenna
     - 4 nets on met5 into ``u_estimator`` register inputs
     - 1 net on met1, ``u_timestamp/net62573`` into ``u_timestamp/_525_`` A1 (ratio 3,746,
       limit 400, no diode)
   * - IR drop
     - 0.58% VPWR at 171.7 mW
     - 0.58% VPWR (10.5 mV) at 171.7 mW (estimate: typical-only SRAM power)
   * - DRC, LVS, routing, rtl, equivalence, crossings, bench, coverage, mutants
     - pass
     - pass (DRC 2,192 s, LVS 1,149 s)

What is left, with its cause:

- Hold at ff (func and shift, -0.014 ns): the second round made two of lane 0's output row
  gates larger after its own hold repair, which moved the clock of row 6's registers; the scan
  path from ``rows[333]`` (row 6) into ``rows[141]`` (row 2) lost its margin. The ECO's own
  extraction read the same -0.014 ns after the round, with no round left to mend it.
- Antenna: the last diode round's reroute, after the larger drivers, broke the rule on one met1
  net that no check followed.
- Setup (-0.014 ns): the timestamp to classifier stamp path, which crosses the die from the
  east edge on 13 wire buffers; the repair's sizing left it 14 ps short.
- Pin slew: 313 pins at ss, nearly all on nets whose driver is already the largest of its
  family: diodes and the far ends of 0.5 to 1 mm nets behind the ECO's wire buffers (buf_16),
  the scan enable tree's leaves, and lane 0's output row clock pins. A larger driver cannot
  mend the wire's own resistance; a buffer part way along such a net would, and would also
  spare it the diodes.
- Clock-pin slew: 422 pins at tt, the worst on lane 0's output rows, whose 48 registers per
  row stand over 600 um upright behind one gate; the tree builder's four leaves per row each
  drive a band across that height.

The fix for the first two causes is in 153259b (clock gates made larger in the round's
repair, before its hold repair; diode rounds after the last reroute until none is left); its
run from run 15's routed database is run 16 (``runs/16_eco_order.rst``).

Own checks of run 15
--------------------

``make own_checks`` ran inside ``make signoff`` on the final database, with each corner's RC
corner extracted with the kit's OpenRCX rules (``REPORT_RC=corners``). The scan flush, the
four-state reset check and the hold-buffer share (0.79%) pass. ``make signoff`` also reported
that the committed feed points differ from the grid's list: the two lists hold the same
points in another order (the grid builder's order varies from run to run), and the comparison
in the Makefile now takes them as sets.

The clock report fails only at ss, where it read (run 14 in brackets):

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest register (ns)
     - Mean (ns)
     - Earliest (ns)
     - Skew (ns)
   * - clk_core
     - 3.758 (4.391), ``u_lane0/u_output/rows[22]``
     - 3.413 (3.417)
     - 3.073 (3.081), ``u_lane1/write_valid_18``, hung on its tap on purpose
     - 0.686 (1.310)
   * - clk_fab
     - 3.947 (3.915), ``u_coef_bank1/dout1[9]``
     - 3.500 (3.487)
     - 3.254 (3.243), ``u_coef_bank1/dout1[30]``
     - 0.693 (0.672)

At tt (clk_core 2.151 ns, skew 0.460 ns) and ff every tree passes in both modes; clk_smp and
clk_ts pass at every corner. The skew buffers amid their registers took 0.63 ns off the
latest clk_core register, whose slow clock pins had set it. The hold report fails on the one
scan input at ff in func and shift (-0.014 ns), as sign-off does.

The record tables (``scripts/record_tables.tcl`` on this database):

.. Generated by scripts/record_tables.tcl from build/kathakali_eqt/reports/area_report and build/kathakali_eqt/reports/hold_report

.. table:: Hold buffers and delay cells by stage (limit 8% of standard-cell area at the end)

   ============  =====  =====  =======  ==========  ====================  =====
   stage         cells  added  removed  area (um2)  standard cells (um2)  share
   ============  =====  =====  =======  ==========  ====================  =====
   place         3      3      0        37.5        865068                0.00%
   cts           638    635    0        6323.6      919573                0.69%
   shift_hold    681    43     0        6721.4      919999                0.73%
   global_route  750    69     0        7404.6      948241                0.78%
   route         750    0      0        7404.6      950258                0.78%
   eco           759    9      0        7500.9      955395                0.79%
   final         759    0      0        7500.9      955395                0.79%
   ============  =====  =====  =======  ==========  ====================  =====

.. table:: Hold slack in func by domain pair, worst ns (failing/timed endpoints)

   =================  ==================  ================  ================  ================
   launch             capture             ss                tt                ff
   =================  ==================  ================  ================  ================
   clk_core           clk_core            0.242 (0/19501)   0.026 (0/19501)   -0.014 (1/19501)
   clk_core           clk_fab             1.233 (0/43)      0.355 (0/43)      0.063 (0/43)
   clk_core           clk_smp             cut (8 bounded)   cut (8 bounded)   cut (8 bounded)
   clk_core           outputs (clk_core)  0.778 (0/99)      0.380 (0/99)      0.225 (0/99)
   clk_fab            clk_core            1.133 (0/200)     0.385 (0/200)     0.112 (0/200)
   clk_fab            clk_fab             0.530 (0/1048)    0.230 (0/1048)    0.115 (0/1048)
   clk_fab            outputs (clk_fab)   1.152 (0/35)      0.613 (0/35)      0.386 (0/35)
   clk_smp            clk_core            cut (84 bounded)  cut (84 bounded)  cut (84 bounded)
   clk_smp            clk_fab             cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   clk_smp            clk_smp             0.539 (0/2745)    0.203 (0/2745)    0.104 (0/2745)
   clk_smp            clk_ts              cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   clk_ts             clk_core            cut (33 bounded)  cut (33 bounded)  cut (33 bounded)
   clk_ts             clk_fab             cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   clk_ts             clk_ts              0.376 (0/212)     0.200 (0/212)     0.124 (0/212)
   inputs (clk_core)  clk_core            0.655 (0/437)     0.255 (0/437)     0.114 (0/437)
   inputs (clk_fab)   clk_fab             0.659 (0/135)     0.277 (0/135)     0.148 (0/135)
   inputs (clk_smp)   clk_smp             1.190 (0/44)      0.550 (0/44)      0.348 (0/44)
   inputs (clk_ts)    clk_ts              5.189 (0/2)       2.964 (0/2)       1.964 (0/2)
   unclocked inputs   clk_core            cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   unclocked inputs   clk_fab             cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   unclocked inputs   clk_smp             cut (2 bounded)   cut (2 bounded)   cut (2 bounded)
   unclocked inputs   clk_ts              cut (2 bounded)   cut (2 bounded)   cut (2 bounded)
   unclocked inputs   unclocked pins      cut (8 bounded)   cut (8 bounded)   cut (8 bounded)
   all endpoints                          0.242 (0/23718)   0.026 (0/23718)   -0.014 (1/23718)
   =================  ==================  ================  ================  ================

.. table:: Hold slack in func at SRAM input pins, worst over the nine macros, ns (estimates: typical-only SRAM timing)

   ======  =======================================  =======================================  =======================================
   group   ss                                       tt                                       ff
   ======  =======================================  =======================================  =======================================
   addr0   0.900 u_coef_bank2 (0/78)                0.450 u_coef_bank2 (0/78)                0.274 u_coef_bank2 (0/78)
   din0    0.576 u_coef_bank3 (0/273)               0.269 u_coef_bank3 (0/273)               0.162 u_coef_bank3 (0/273)
   csb0    1.209 u_coef_bank2 (0/9)                 0.625 u_coef_bank2 (0/9)                 0.381 u_coef_bank2 (0/9)
   web0    1.074 u_coef_bank2 (0/7), 2 macros tied  0.554 u_coef_bank2 (0/7), 2 macros tied  0.329 u_coef_bank2 (0/7), 2 macros tied
   wmask0  9 macros tied                            9 macros tied                            9 macros tied
   addr1   0.997 u_report_ram0 (0/78)               0.487 u_report_ram0 (0/78)               0.307 u_report_ram0 (0/78)
   csb1    1.274 u_map_ram (0/9)                    0.622 u_map_ram (0/9)                    0.389 u_map_ram (0/9)
   ======  =======================================  =======================================  =======================================

.. table:: Hold slack in shift by domain pair, worst ns (failing/timed endpoints)

   =================  ==================  ==================  ==================  ==================
   launch             capture             ss                  tt                  ff
   =================  ==================  ==================  ==================  ==================
   clk_core tree      clk_core tree       0.242 (0/19185)     0.026 (0/19185)     -0.014 (1/19185)
   clk_core tree      clk_fab tree        1.533 (0/43)        0.655 (0/43)        0.363 (0/43)
   clk_core tree      clk_smp tree        1.720 (0/8)         0.849 (0/8)         0.522 (0/8)
   clk_core tree      outputs (clk_scan)  0.899 (0/105)       0.453 (0/105)       0.279 (0/105)
   clk_fab tree       clk_core tree       1.433 (0/200)       0.684 (0/200)       0.411 (0/200)
   clk_fab tree       clk_fab tree        0.530 (0/1048)      0.230 (0/1048)      0.115 (0/1048)
   clk_fab tree       outputs (clk_scan)  1.332 (0/37)        0.728 (0/37)        0.463 (0/37)
   clk_smp tree       clk_core tree       0.662 (0/84)        0.243 (0/84)        0.084 (0/84)
   clk_smp tree       clk_fab tree        22.101 (0/1)        21.093 (0/1)        20.710 (0/1)
   clk_smp tree       clk_smp tree        0.539 (0/2717)      0.203 (0/2717)      0.104 (0/2717)
   clk_smp tree       clk_ts tree         22.485 (0/1)        21.324 (0/1)        20.865 (0/1)
   clk_ts tree        clk_core tree       1.599 (0/33)        0.631 (0/33)        0.391 (0/33)
   clk_ts tree        clk_fab tree        24.438 (0/1)        22.354 (0/1)        21.546 (0/1)
   clk_ts tree        clk_ts tree         0.755 (0/142)       0.339 (0/142)       0.189 (0/142)
   inputs (clk_scan)  clk_core tree       0.558 (0/445)       0.198 (0/445)       0.074 (0/445)
   inputs (clk_scan)  clk_fab tree        0.479 (0/135)       0.163 (0/135)       0.072 (0/135)
   inputs (clk_scan)  clk_smp tree        1.885 (0/44)        0.956 (0/44)        0.634 (0/44)
   inputs (clk_scan)  clk_ts tree         5.805 (0/2)         3.341 (0/2)         2.217 (0/2)
   unclocked inputs   clk_core tree       cut (1430 bounded)  cut (1430 bounded)  cut (1430 bounded)
   unclocked inputs   clk_fab tree        cut (193 bounded)   cut (193 bounded)   cut (193 bounded)
   unclocked inputs   clk_smp tree        cut (30 bounded)    cut (30 bounded)    cut (30 bounded)
   unclocked inputs   clk_ts tree         cut (72 bounded)    cut (72 bounded)    cut (72 bounded)
   unclocked inputs   unclocked pins      cut (61 bounded)    cut (61 bounded)    cut (61 bounded)
   all endpoints                          0.242 (0/23370)     0.026 (0/23370)     -0.014 (1/23370)
   =================  ==================  ==================  ==================  ==================

.. table:: Hold slack in shift at SRAM input pins, worst over the nine macros, ns (estimates: typical-only SRAM timing)

   ======  =======================================  =======================================  =======================================
   group   ss                                       tt                                       ff
   ======  =======================================  =======================================  =======================================
   addr0   0.900 u_coef_bank2 (0/78)                0.450 u_coef_bank2 (0/78)                0.274 u_coef_bank2 (0/78)
   din0    0.576 u_coef_bank3 (0/273)               0.269 u_coef_bank3 (0/273)               0.162 u_coef_bank3 (0/273)
   csb0    1.209 u_coef_bank2 (0/9)                 0.625 u_coef_bank2 (0/9)                 0.381 u_coef_bank2 (0/9)
   web0    1.074 u_coef_bank2 (0/7), 2 macros tied  0.554 u_coef_bank2 (0/7), 2 macros tied  0.329 u_coef_bank2 (0/7), 2 macros tied
   wmask0  9 macros tied                            9 macros tied                            9 macros tied
   addr1   0.997 u_report_ram0 (0/78)               0.487 u_report_ram0 (0/78)               0.307 u_report_ram0 (0/78)
   csb1    1.274 u_map_ram (0/9)                    0.622 u_map_ram (0/9)                    0.389 u_map_ram (0/9)
   ======  =======================================  =======================================  =======================================

Next steps
----------

- Bound the wire length in the ECO's repair (a buffer part way along nets of 0.5 mm and more)
  before its diode rounds, so that long single-load nets need neither diodes nor the largest
  driver.
- Lane 0's output rows: give each row's tree leaves that cut the 600 um height, or place the
  row gates' root buffers amid their registers, and measure the latest register with it.
- The own clock report's insertion (4.39 ns at ss in run 14) and skew stay open; see
  ``signoff/pending``.
