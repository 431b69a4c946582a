Run 14: clock slew, constant nets, SRAM input drivers and the lane 1 to FIFO path
=================================================================================

RTL 861c634, as in runs 12 and 13. Flow c9ea12f, 9aec9cb and ceae691, each resumed from the
first stage whose inputs changed (the Makefile stamps a stage by the content of its scripts and
settings). Every trial started from the release run's own global placement, which no change of
this run touches, in a build folder of its own, at 8 threads (the detailed route and the ECO at
14).

Causes read on the release database
-----------------------------------

These were read on run 13's final database and its sign-off reports, with trial scripts in the
build folder (``build/trials``, not committed).

Clock-pin slew (2,144 of 11,331 pins over 150 ps at tt)
   A census of every clock net that drives registers, by the half-perimeter of its pins, found
   2,046 register clock pins on nets wider than 300 um. The widest were the gated trees that
   ``flow/cts.tcl`` had flattened: behind a clock gate with up to 64 registers, one clkbuf_16
   drove them all, however far apart they stood, for example the 48 registers of lane 0's
   output row 4 over 1,040 um (the worst pin, ``u_lane0/u_output/rows[214]``, 703 ps at tt and
   1.05 ns at ss), and skew buffers that later took such a net's registers whole (48 registers
   over 1,195 um). These registers were also the latest of clk_core: the 60 latest clock pins at
   ss on sign-off's SPEF were all on two flattened rows of lane 0's output.

Slew over 0.5 ns at ss (3,118 pins in the report)
   By pin: 1,625 register clock pins (the nets above), 918 antenna diodes, 198 buffer inputs,
   and about 150 SRAM address, mask and data pins. The diodes stood on 34 nets, each a long net
   into an SRAM input, driven by a wire buffer (buf_6 or buf_8) and carrying up to 66 diodes
   from the three diode rounds, such as ``net64958`` into ``u_modem_low`` din0[10], which was
   also the one net that broke the antenna rule. The worst, 88 diodes at 5.5 ns, was the
   constant ``bin_index[11]``: synthesis buffers a module output that is a constant, and global
   placement's tie spreading stops at the buffer, so one buf_2 at the classifier drove a
   register of lane 1 2.6 mm away.

Setup (-0.315 ns, 18 endpoints)
   70 of the 71 setup paths below 0.3 ns at ss start at ``u_lane1/write_valid_18``, through
   lane 1's bank-hold prediction, the classifier's issue gate and ``fifo_pop`` to the FIFO
   entry registers. Along the path, lane 1's logic stands at x = 2,960 um, bank_hold joins the
   classifier's nor4 at x = 1,784 um, the issue gate (a nand3 and the inverter that drives
   ``fifo_pop``) stands at x = 700 um, and the FIFO entries at 3,000 to 3,500 um: from the nor4
   to the FIFO the path took 3.8 ns, most of it on buffered wire. The launch register's leaf
   also arrived 0.40 ns after the capture registers' leaf.

Hold in shift (-0.035 ns at ff, 2 endpoints)
   The FIFO's clk_smp rows into the clk_core FIFO entries. The functional constraints cut hold
   across the clocks, and the repairs after the shift stage read only those, so nothing
   repaired the crossing on global-route or extracted parasitics.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the release flow
     - Clock tree, placement parasitics
     - Global route, ss and ff
   * - run 13 (release)
     - none
     - latest register under a tap 3.440 ns; mean clk_core 3.232 ns
     - setup -0.381 ns (40), hold +0.075 ns
   * - 14a
     - flattening only within 150 um; inverting taps with over 8 loads made clkinv_16; buffers
       taken off constant nets; SRAM input drivers; crossing hold timed as in shift at global
       route and in the ECO; slew and capacitance repaired 10% inside the limits
     - latest 3.624 ns; mean 3.403 ns; setup +0.046 ns
     - setup -0.704 ns (55), hold -0.045 ns (3)
   * - 14b
     - 14a, wide leaf nets split among copies of their driver; crossing hold repaired in the
       clock tree stage
     - latest 3.974 ns; mean 3.748 ns; setup -0.022 ns; 978 hold buffers
     - setup -0.405 ns (51), hold +0.100 ns
   * - 14c
     - 14b, copies only onto nets of tree buffers, at most 10 loads
     - latest 3.955 ns; stopped
     -
   * - 14e
     - 14a, crossing hold repaired in the clock tree stage, ``write_valid_18`` on its tap
       (c9ea12f, 9aec9cb)
     - latest 3.624 ns; mean 3.406 ns; setup +0.044 ns; 710 hold buffers
     - setup -0.226 ns (23), hold +0.100 ns
   * - 14f
     - 14e, the issue gate gathered beside its late input (ceae691)
     - latest 3.624 ns; mean 3.406 ns; setup +0.003 ns
     - setup -0.015 ns (6), hold +0.100 ns; 0 overflow

14a's worst path had two delay cells (0.46 ns) on a FIFO entry's D pin. The shift stage had put
them there: it repairs hold in shift, whose 40 ns period hides the functional setup of that pin,
and the crossing from the clk_smp rows into the FIFO entries needs delay in shift. From 14b on,
the clock tree stage repairs the crossings' hold with the functional cuts lifted, so the delay
goes where functional setup allows, and the shift stage found 12 (14e) and 21 (14f) endpoints
left.

The split of wide leaf nets (14b, 14c) moved the latest register under a tap from 3.62 to
3.96 ns on placement parasitics: the copies load the net above them with wire and pins, and
hung on the taps they gave one tap 38 loads and a slew of 1.02 ns at ss. Trial B of run 13,
whose tree also split long leaves, came out about 0.5 ns later too. It was not taken; the
leaves that stay wide are listed below.

In 14e the launch register hung on its tap arrived with the capture registers (3.294 against
3.240 ns at global route), and the path still missed by 0.226 ns on its own length; 14f
gathered the issue gate and met it at global route. 14a, 14b, 14c and 14e were stopped at or
after the global route; 14e's ECO was stopped when 14f's global route had passed it.

``runs/14_congestion.png`` is the routing congestion map of 14f's global route
(``scripts/congestion_probe.tcl``, scaled to 1200 px by ImageMagick): the probe route found no
edge over capacity.

The 14f database
----------------

Stage times at 8 threads (the detailed route and the ECO at 14), while 14e's detailed route and
ECO ran beside them at low priority for their first 30 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit of its inputs
     - Time
     - Result
   * - detailed placement
     - ceae691
     - 145 s
     - issue gate moved from (704, 657) to (1784, 615) um, 7 buffers removed; 72 buffers taken
       off constant nets; 308 SRAM inputs given a driver beside the pin
   * - clock tree
     - ceae691
     - 499 s
     - latest register under a tap 3.624 ns before the pads; mean clk_core 3.406, clk_fab
       3.377 ns at ss; 52 gated trees flattened, 13 inverting taps made clkinv_16
   * - shift repair
     - ceae691
     - 45 s
     - 21 endpoints, 44 delay cells
   * - global route
     - ceae691
     - 813 s
     - 0 overflow; setup -0.015 ns (6 endpoints), hold +0.100 ns
   * - detailed route
     - ceae691
     - 1,749 s
     - 0 violations, 6 antenna nets (``u_estimator`` register inputs)
   * - ECO
     - ceae691
     - 1,373 s
     - see below
   * - fill and stream-out
     - ceae691
     - about 60 s
     -

The ECO read 9 setup endpoints below 0 and 1 hold endpoint below 0.02 ns on its own extraction,
repaired 472 slew violations (353 resized cells, 121 buffers), swapped pins on 12 cells, put in
one hold buffer and routed 1,874 nets again. The first diode round's detailed route was refused
(DRT-0352) and ran again after a global route with congestion allowed; the three diode rounds
found 24, 9 and 10 nets. On its own extraction after the round it read setup at -0.117 ns (14
endpoints, ``map_data`` inputs into the map loader) and hold at +0.037 ns.

Sign-off of the 14f database
----------------------------

``make signoff`` resumed at the sign-off run, since every stage's stamp matched (14f's build
folder took the place of the main one), and ran for 43 min at 14 jobs, DRC 2,363 s of it::

   SIGNOFF FAIL kathakali_eqt (not signed off): 25 passed; failed: record; open: antenna,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The record check failed on cell area (954,846 um2 against release 1.0's 926,240) and on the
count of excepted endpoints (3,860 against 3,822). ``runs/signoff.csv`` was renewed from this
database with ``signoff run --only bench,size,routing,power,slack,constrained,exceptions
--record`` and ``signoff run --only placement --record`` (which writes the cell area), each in
an output folder of its own.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (run 13, flow 6b214c2)
     - Run 14 (flow ceae691)
   * - setup at ss, func
     - -0.315 ns, 18 endpoints, TNS -2.046 ns (lane 1's ``write_valid_18`` to the FIFO
       entries)
     - -0.098 ns, 2 endpoints, TNS -0.140 ns (``u_map_loader/pending_bursts[1]`` to
       ``u_ingress/fifo_entry[51]``); next ``u_timestamp/timestamp_value[10]`` to
       ``u_classifier/stamp[27]``, -0.042 ns
   * - setup at ss, shift
     - +0.294 ns
     - +0.407 ns
   * - hold, func, at ss / tt / ff
     - +0.183 / +0.035 / +0.042 ns
     - +0.237 / +0.061 / +0.001 ns
   * - hold, shift, at ff
     - -0.035 ns, 2 endpoints (FIFO rows into ``fifo_entry[40]``)
     - -0.040 ns, 2 endpoints (``map_data[26]`` and ``map_data[14]`` into
       ``u_map_loader/start``); the FIFO crossing passes
   * - clock-pin slew at tt
     - 703 ps, 2,144 of 11,331 pins
     - 539 ps, 495 of 11,331 pins (``u_lane0/u_output/rows[262]``)
   * - port skew
     - passes
     - passes
   * - pin slew over 0.5 ns, ss / tt / ff
     - 2,953 / 450 / 96 pins
     - 564 / 49 / 0 pins
   * - capacitance
     - passes
     - passes
   * - antenna
     - 1 net (into ``u_modem_low`` din0[10])
     - 4 nets on met5 into ``u_estimator`` register inputs
   * - IR drop
     - 0.58% VPWR at 171.0 mW
     - 0.58% VPWR (10.5 mV) at 171.7 mW (estimate: typical-only SRAM power)
   * - cells placed, cell area
     - 108,102, 940,812 um2
     - 108,556, 954,846 um2
   * - DRC, LVS, routing, rtl, equivalence, crossings, bench, coverage, mutants, IR
     - pass
     - pass (DRC 2,363 s, LVS 1,193 s)

What is left, with its cause:

- Setup: the issue gate now stands beside lane 1's bank-hold input, so its other late input,
  the classifier's credit check, fed from the map loader's gated ``pending_bursts`` registers
  at x = 700 um (clock at 3.59 ns, behind a clock gate), crosses 1.1 mm east on seven wire
  buffers (1.9 ns) and arrives at the nand3 at 9.18 ns, after the bank-hold input. The gather
  takes the latest input on placement parasitics with ideal clocks; a place between the two
  inputs that lets them arrive together would serve both. The timestamp to classifier stamp
  path (-0.042 ns) crosses the die from the east edge and was -0.095 ns in release 1.0.
- Hold in shift: the shift constraints measure every input from the mean register arrival of
  all four trees (clk_scan), which the earlier clk_smp and clk_ts trees pull below the
  clk_core mean, while the repairs after the tree read the functional constraints, which
  measure map_data from the clk_core mean. The same two inputs pass func hold at ff by 1 ps.
- Clock-pin slew: leaf nets that the tree builder makes behind clock gates and under sparse
  taps span up to 860 um with 8 to 15 registers; 627 register clock pins stand on nets wider
  than 300 um (``build/trials/clock_nets.tcl`` on the final database, not committed), against
  2,046 in release 1.0. Splitting them (14b, 14c) made the tree later; the tree builder's
  clusters would need a bound on their diameter, which its -sink_clustering_max_diameter did
  not give behind the gates.
- Pin slew: 309 of the pins over at ss in the timing report are antenna diodes, on 34 nets,
  most of them single-load nets of 0.5 to 1 mm; the rest are wire buffers that the ECO put in
  front of 750 to 900 um of wire, which its repair cannot see before the route, and the clock
  pins above. The worst is the clock gate output of lane 0's output row 6 (1.16 ns at ss).
- Antenna: the ECO's reroute of 1,874 nets broke the rule on 24 nets, and three diode rounds
  left 4, each a long met5 net into a register input of the estimator carrying up to 55
  diodes. A buffer near the input would break such a net where diodes do not mend it.

Own checks of the 14f database
------------------------------

Scan flush, the four-state reset check and the hold-buffer share pass in ``make signoff``.
The clock report and the hold report then still read one SPEF, extracted with the platform's
nominal rules, at every corner. On it the clock report found the latest clk_core register at
4.262 ns at ss and clk_core skew of 1.201 ns at ss, and the hold report failed 2 map_data
inputs at ff in func (-0.016 ns) and in shift (-0.061 ns), where sign-off reads +0.001 and
-0.040 ns.

Both reports now read, at each corner, the SPEF of that corner's RC corner, extracted with the
kit's OpenRCX rules and contact resistances as sign-off and the ECO extract (max at ss, nom at
tt, min at ff; ``REPORT_RC``, ``scripts/extract.tcl``), and were run again on the same
database. A value of ``REPORT_RC`` other than ``corners`` or ``platform`` stops them
(``report: FAIL REPORT_RC is bogus``). Their mean clk_core arrival is now 3.417, 1.923 and
1.291 ns at ss, tt and ff, sign-off's figures to the picosecond, and:

- clock report: FAIL. The latest clk_core register arrives at 4.391 ns at ss (release 1.0, on
  the platform's rules: 3.896) and clk_fab at 3.915 ns, against 3.5; clk_core skew is 1.310 ns
  at ss and 0.757 ns at tt, clk_fab 0.672 ns at ss, against 0.6. clk_smp and clk_ts pass. The
  gated registers that are no longer driven flat hang one buffer stage deeper and arrive last;
  the tap pads line up the latest register under each tap on placement parasitics, and the
  routed clock wires add about 0.7 ns at ss.
- hold report: FAIL on 2 endpoints, the map_data inputs into ``u_map_loader/start`` at ff in
  shift, -0.041 ns, as sign-off finds them; every func pair and SRAM pin group passes at every
  corner.

Tables from ``scripts/record_tables.tcl`` on the reports of the second run:

.. table:: Hold buffers and delay cells by stage (limit 8% of standard-cell area at the end)

   ============  =====  =====  =======  ==========  ====================  =====
   stage         cells  added  removed  area (um2)  standard cells (um2)  share
   ============  =====  =====  =======  ==========  ====================  =====
   place         3      3      0        37.5        865068                0.00%
   cts           633    630    0        6273.5      919720                0.68%
   shift_hold    677    44     0        6681.4      920155                0.73%
   global_route  773    96     0        7619.8      948776                0.80%
   route         773    0      0        7619.8      951154                0.80%
   eco           781    8      0        7714.9      954846                0.81%
   final         781    0      0        7714.9      954846                0.81%
   ============  =====  =====  =======  ==========  ====================  =====

.. table:: Hold slack in func by domain pair, worst ns (failing/timed endpoints)

   =================  ==================  ================  ================  ================
   launch             capture             ss                tt                ff
   =================  ==================  ================  ================  ================
   clk_core           clk_core            0.237 (0/19501)   0.095 (0/19501)   0.071 (0/19501)
   clk_core           clk_fab             1.236 (0/43)      0.421 (0/43)      0.102 (0/43)
   clk_core           clk_smp             cut (8 bounded)   cut (8 bounded)   cut (8 bounded)
   clk_core           outputs (clk_core)  0.771 (0/99)      0.375 (0/99)      0.221 (0/99)
   clk_fab            clk_core            1.113 (0/200)     0.361 (0/200)     0.094 (0/200)
   clk_fab            clk_fab             0.445 (0/1048)    0.167 (0/1048)    0.072 (0/1048)
   clk_fab            outputs (clk_fab)   1.145 (0/35)      0.606 (0/35)      0.386 (0/35)
   clk_smp            clk_core            cut (84 bounded)  cut (84 bounded)  cut (84 bounded)
   clk_smp            clk_fab             cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   clk_smp            clk_smp             0.545 (0/2745)    0.206 (0/2745)    0.105 (0/2745)
   clk_smp            clk_ts              cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   clk_ts             clk_core            cut (33 bounded)  cut (33 bounded)  cut (33 bounded)
   clk_ts             clk_fab             cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   clk_ts             clk_ts              0.376 (0/212)     0.200 (0/212)     0.124 (0/212)
   inputs (clk_core)  clk_core            0.247 (0/437)     0.061 (0/437)     0.001 (0/437)
   inputs (clk_fab)   clk_fab             0.642 (0/135)     0.263 (0/135)     0.136 (0/135)
   inputs (clk_smp)   clk_smp             1.191 (0/44)      0.553 (0/44)      0.349 (0/44)
   inputs (clk_ts)    clk_ts              4.905 (0/2)       2.799 (0/2)       1.853 (0/2)
   unclocked inputs   clk_core            cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   unclocked inputs   clk_fab             cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   unclocked inputs   clk_smp             cut (2 bounded)   cut (2 bounded)   cut (2 bounded)
   unclocked inputs   clk_ts              cut (2 bounded)   cut (2 bounded)   cut (2 bounded)
   unclocked inputs   unclocked pins      cut (5 bounded)   cut (5 bounded)   cut (5 bounded)
   all endpoints                          0.237 (0/23718)   0.061 (0/23718)   0.001 (0/23718)
   =================  ==================  ================  ================  ================

.. table:: Hold slack in func at SRAM input pins, worst over the nine macros, ns (estimates: typical-only SRAM timing)

   ======  =======================================  =======================================  =======================================
   group   ss                                       tt                                       ff
   ======  =======================================  =======================================  =======================================
   addr0   0.880 u_coef_bank2 (0/78)                0.438 u_coef_bank2 (0/78)                0.265 u_coef_bank2 (0/78)
   din0    0.617 u_coef_bank3 (0/273)               0.294 u_coef_bank3 (0/273)               0.175 u_coef_bank3 (0/273)
   csb0    1.140 u_coef_bank2 (0/9)                 0.578 u_coef_bank2 (0/9)                 0.361 u_coef_bank2 (0/9)
   web0    1.011 u_coef_bank2 (0/7), 2 macros tied  0.519 u_coef_bank2 (0/7), 2 macros tied  0.313 u_coef_bank2 (0/7), 2 macros tied
   wmask0  9 macros tied                            9 macros tied                            9 macros tied
   addr1   0.966 u_report_ram0 (0/78)               0.469 u_report_ram0 (0/78)               0.292 u_report_ram0 (0/78)
   csb1    1.260 u_map_ram (0/9)                    0.620 u_map_ram (0/9)                    0.387 u_map_ram (0/9)
   ======  =======================================  =======================================  =======================================

.. table:: Hold slack in shift by domain pair, worst ns (failing/timed endpoints)

   =================  ==================  ==================  ==================  ==================
   launch             capture             ss                  tt                  ff
   =================  ==================  ==================  ==================  ==================
   clk_core tree      clk_core tree       0.237 (0/19185)     0.095 (0/19185)     0.071 (0/19185)
   clk_core tree      clk_fab tree        1.536 (0/43)        0.721 (0/43)        0.402 (0/43)
   clk_core tree      clk_smp tree        1.713 (0/8)         0.844 (0/8)         0.518 (0/8)
   clk_core tree      outputs (clk_scan)  0.897 (0/105)       0.453 (0/105)       0.277 (0/105)
   clk_fab tree       clk_core tree       1.413 (0/200)       0.661 (0/200)       0.394 (0/200)
   clk_fab tree       clk_fab tree        0.445 (0/1048)      0.167 (0/1048)      0.072 (0/1048)
   clk_fab tree       outputs (clk_scan)  1.316 (0/37)        0.711 (0/37)        0.455 (0/37)
   clk_smp tree       clk_core tree       0.632 (0/84)        0.218 (0/84)        0.074 (0/84)
   clk_smp tree       clk_fab tree        21.990 (0/1)        21.015 (0/1)        20.662 (0/1)
   clk_smp tree       clk_smp tree        0.545 (0/2717)      0.206 (0/2717)      0.105 (0/2717)
   clk_smp tree       clk_ts tree         22.450 (0/1)        21.302 (0/1)        20.854 (0/1)
   clk_ts tree        clk_core tree       1.651 (0/33)        0.665 (0/33)        0.413 (0/33)
   clk_ts tree        clk_fab tree        24.470 (0/1)        22.387 (0/1)        21.565 (0/1)
   clk_ts tree        clk_ts tree         0.755 (0/142)       0.339 (0/142)       0.189 (0/142)
   inputs (clk_scan)  clk_core tree       0.145 (0/445)       0.002 (0/445)       -0.041 (2/445)
   inputs (clk_scan)  clk_fab tree        0.472 (0/135)       0.158 (0/135)       0.067 (0/135)
   inputs (clk_scan)  clk_smp tree        1.913 (0/44)        0.974 (0/44)        0.643 (0/44)
   inputs (clk_scan)  clk_ts tree         5.518 (0/2)         3.172 (0/2)         2.105 (0/2)
   unclocked inputs   clk_core tree       cut (1430 bounded)  cut (1430 bounded)  cut (1430 bounded)
   unclocked inputs   clk_fab tree        cut (193 bounded)   cut (193 bounded)   cut (193 bounded)
   unclocked inputs   clk_smp tree        cut (30 bounded)    cut (30 bounded)    cut (30 bounded)
   unclocked inputs   clk_ts tree         cut (72 bounded)    cut (72 bounded)    cut (72 bounded)
   unclocked inputs   unclocked pins      cut (66 bounded)    cut (66 bounded)    cut (66 bounded)
   all endpoints                          0.145 (0/23370)     0.002 (0/23370)     -0.041 (2/23370)
   =================  ==================  ==================  ==================  ==================

.. table:: Hold slack in shift at SRAM input pins, worst over the nine macros, ns (estimates: typical-only SRAM timing)

   ======  =======================================  =======================================  =======================================
   group   ss                                       tt                                       ff
   ======  =======================================  =======================================  =======================================
   addr0   0.880 u_coef_bank2 (0/78)                0.438 u_coef_bank2 (0/78)                0.265 u_coef_bank2 (0/78)
   din0    0.617 u_coef_bank3 (0/273)               0.294 u_coef_bank3 (0/273)               0.175 u_coef_bank3 (0/273)
   csb0    1.140 u_coef_bank2 (0/9)                 0.578 u_coef_bank2 (0/9)                 0.361 u_coef_bank2 (0/9)
   web0    1.011 u_coef_bank2 (0/7), 2 macros tied  0.519 u_coef_bank2 (0/7), 2 macros tied  0.313 u_coef_bank2 (0/7), 2 macros tied
   wmask0  9 macros tied                            9 macros tied                            9 macros tied
   addr1   0.966 u_report_ram0 (0/78)               0.469 u_report_ram0 (0/78)               0.292 u_report_ram0 (0/78)
   csb1    1.260 u_map_ram (0/9)                    0.620 u_map_ram (0/9)                    0.387 u_map_ram (0/9)
   ======  =======================================  =======================================  =======================================

Parasitics of the hold tables: ``build/kathakali_eqt/final_max.spef``, ``final_nom.spef`` and
``final_min.spef``.

Next steps
----------

- Place the issue gate where its two late inputs arrive together, rather than beside the
  later one on ideal clocks, and keep the credit check's gated source registers off the last
  clock stage.
- Mend shift-mode hold at the inputs in the ECO: a session with the shift constraints lists the
  endpoints, and the round puts a delay cell at each where functional setup allows.
- Bound the leaf diameter behind clock gates and sparse taps without a later tree, for example
  by giving the tree builder each gate's registers in compact groups, and take the flattened
  and gated branches' extra stage out of the insertion.
- Break long single-load nets that diodes do not mend with a buffer in the ECO's antenna
  rounds, and bound the wire behind the ECO's new buffers.
