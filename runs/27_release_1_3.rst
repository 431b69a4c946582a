Run 27: release 1.3, a new layout from the RTL
==============================================

Release 1.3 mends two RTL defects of release 1.2 and lays the block out again from ``rtl/``.
REPORT_THRESHOLD 0 closed the half being filled at every frame start, because
``rtl/report_unit.v`` compared the half's count with the field as written, and a second frame
without a release was lost. PILOT_AMPLITUDE kept bit 15, read it back and sign-extended it into
the pilot decision. Commit 7044b22 compares with max(REPORT_THRESHOLD, 1), keeps the register to
bits 14:0 and forms the pilot level from the 15-bit value. It also takes release 1.2's error
interrupt from ``eco/error_interrupt.patch`` into ``rtl/``, so that one layout run carries all
three. The functional ECO of release 1.2 stays in ``eco/`` and runs only at eceeb31.

The own four-state reset check of release 1.2 compiled release 1.1's ``rtl/ahb_slave.v`` for the
ECO folder, since it took its sources from the checkout. It now compiles the files that
synthesis hashed and fails unless the build holds the synthesis stamp of that content (5ab14a4).

How the run was built
---------------------

A fresh clone of 7044b22 with an empty build folder ran ``make gds`` at 8 threads, 14 for the
routing stages and the ECO. The clone then took 5ab14a4, whose stage hashes equal the stamps,
and ``signoff run --record`` ran on that database beside ``make handoff``, ``make
handoff_check`` and ``make own_checks``. The own clock report failed there (see below), so
fc476cb adds a skew stage after the ECO. The stage ran three times in the clone (fc476cb,
98be86e, ac22a39), each time followed by the final stage and the GDS. The second result was
signed off and failed electrical, the third is release 1.3's database. Its sign-off run
(``signoff run --record``) ran beside ``make own_checks``, ``make handoff`` and ``make
handoff_check``.

A ``make handoff THREADS=4`` given by hand in the clone started synthesis again, because THREADS
is one of the synthesis hash's settings, and removed the synthesis stamp. It was stopped before
it wrote anything but its log. A synthesis of the same sources into a scratch folder wrote a
``synth.v`` byte for byte the build's, under the same hash, and the stamp and log were put back
from it. The README now warns against THREADS on make's command line.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure (ss unless named)
   * - synthesis, floorplan, grid, scan swap
     - 51 s, 4 s, 8 s, 3 s
     - 81,371 cells (release 1.1: 81,359)
   * - global placement
     - 1,040 s
     -
   * - detailed placement
     - 123 s
     - clk_core -0.935 ns on 142 endpoints, ideal clocks
   * - clock tree
     - 433 s
     - clk_core -0.036 ns on 1 endpoint, placement parasitics
   * - shift hold
     - 40 s
     -
   * - global route
     - 755 s
     - 0 overflow (``runs/27_congestion.png``), clk_core -0.064 ns on 4 endpoints
   * - detailed route
     - 2,019 s
     - 0 violations, 1 antenna net
   * - ECO
     - 4,569 s
     - clock step: ``clk_fab_tap_e7`` and ``w7`` from clkinv_8 to clkinv_16, a clone beside
       ``clkbuf_0_clk_smp_regs`` (8 of its loads). Line-up: clk_core from 0.655 to 0.491 ns in
       two steps, clk_fab from 0.588 to 0.496 ns in four. Rounds: from 0 setup endpoints below
       50 ps, 796 slew violations and 144 shift hold endpoints (FIFO row entries, 144 delay
       cells) to none of each, setup +0.102 ns and hold +0.053 ns on the ECO's extraction
   * - skew
     - 882 s (third version; 719 s and 1,112 s for the first two)
     - clk_smp late-arrival spread from 0.642 to 0.414 ns with one pad in front of
       ``delaybuf_1_``, 0.403 ns routed; one antenna net (``delaynet_0_``) mended by one
       diode; setup +0.102 ns, hold +0.053 ns, no shift hold endpoint below 50 ps
   * - final, GDS
     - 76 s, 13 s
     -

``runs/27_congestion.png`` is the congestion map of this run's global route
(``scripts/congestion_probe.tcl`` on ``shift_hold.odb`` with the stage's adjustments, 103 s, no
edge over capacity), scaled to 1200 px. ``runs/27_final.png`` is the routed layout.

The clk_smp skew
----------------

The first sign-off run, on the ECO's database, gave SIGNOFF PASS (28 passed, setup +0.0610 ns,
hold +0.0507 ns), but the own clock report failed:

::

   clock_report: func   ss_100C_1v60  clk_smp   clk_smp  1378  2.463  2.350  1.852  0.611  3.0  0.6  fail

The earliest registers were the pair packer's (``u_ingress/u_packer/bin_index[9]_reg`` at
1.852 ns), 125 registers on the free branch next to the clk_smp pin between 1.85 and 2.0 ns. The
latest were FIFO row entries behind their clock gates at up to 2.463 ns (1,250 registers from 2.3
to 2.46 ns). The tree builder balances gated branches against free ones coarsely, and the ECO
lines up only the trunk taps of clk_core and clk_fab. In run 25 the same tree had 0.382 ns.

The skew stage (``flow/clock_skew.tcl``) walks up from the earliest register and pads the highest
tree buffer whose pad narrows the spread. Its first two versions padded ``delaybuf_0_``, whose
input hangs on the clk_smp port net. The port net's long met1 wire then ended on the pad's input
and broke the antenna rule (side area 696 against 400), which the first version left. The
second repaired it with the detailed route's diode rounds, whose 30% margin gave a diode to
every net near the limit. One of them, ``net65726`` from a wire buffer to
``u_modem_low/dout1[7]_reg/D``, then carried 22 diodes, and the second sign-off run failed
electrical at ss:

::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 23 pins over; worst ANTENNA_4943/DIODE 0.6327 ns (at most 0.5)

That run was stopped in its DRC. The third version (ac22a39) stops the walk below the port net
and repairs antennas without a margin. It padded ``delaybuf_1_``, the next buffer down, and the
late-arrival spread fell from 0.642 to 0.414 ns before routing.

.. list-table:: clk_smp at ss, own clock report (ns)
   :header-rows: 1

   * - Database
     - latest
     - mean
     - earliest
     - skew
   * - ECO
     - 2.463
     - 2.350
     - 1.852
     - 0.611 (fail)
   * - skew stage
     - 2.463
     - 2.372
     - 2.079
     - 0.384

Results
-------

The sign-off run on release 1.3's database (``signoff run signoff/kathakali_eqt.toml --record``
at ac22a39) gave:

::

   PASS  drc          3 of 3 items passed, 2522 s
   PASS  lvs          11 of 11 items passed, 1234 s
   PASS  electrical   19 of 19 items passed, 642 s
   PASS  slack        45 of 45 items passed, 652 s
   figures: ... setup_slack_ns=0.061042 hold_slack_ns=0.052924 power_mw=173.03 synth_cells=81371
   SIGNOFF PASS kathakali_eqt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off slack, worst over each corner, ns (release 1.1, run 25, in brackets)
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, ss
     - +0.0610 (+0.0013)
     - +0.3413
   * - func, tt
     - +2.8503 (+2.8957)
     - +0.1653
   * - func, ff
     - +3.8787 (+3.9277)
     - +0.0529 (+0.0678)
   * - shift, ss
     - +0.2498 (+0.4716)
     - +0.4291
   * - shift, ff
     - +6.5115
     - +0.0845 (+0.0472)

The worst setup path is an input, ``map_data[0]`` to ``u_map_loader/error_reg``, against its
6.1 ns budget. The timestamp-to-stamp path of release 1.1 holds by 0.115 ns
(``u_timestamp/timestamp_value[4]_reg`` to ``u_classifier/stamp[31]_reg``). The worst hold is
``u_ahb/ingress_latency[17]_reg`` to ``u_classifier/stamp[17]_reg`` at ff, and shift's worst
setup is the rst_core_n bound into ``u_ahb/u_status/drop_count[13]_reg``. The worst pin slew is
0.387 ns at ss on an SRAM address pin, the static drop 0.58% on VPWR (10.5 mV) and 0.51% on VGND
(9.1 mV) at 173.0 mW (estimate: typical-only SRAM power).

Every own check passed on this database (``make own_checks``, rc 0): the scan flush of all
eight chains (1,416, 1,416, 1,416, 1,416, 1,416, 1,416, 1,415 and 1,415 flops, no wrong or
unknown bit), the four-state reset check, the clock report (clk_smp skew 0.384 ns at ss), the
hold report and the area report (hold share 0.52%). The reset check's log names each file that
it compiled with its hash, among them ``rtl/ahb_slave.v, sha256 03c03a01fd3aa848``, which is
``git show 7044b22:rtl/ahb_slave.v | sha256sum``, the delivered AHB slave with IRQ_ENABLE bit 2
and the 15-bit PILOT_AMPLITUDE. The check also failed, as it must, when given a synthesis stamp
that the build does not hold.

``make handoff`` rebuilt the views from this database and ``make handoff_check`` passed: the
ss models agree with the flat block within 0.3 ps on all 534 func port checks and on the 32
shift port checks but one, a hold at ``scan_out[2]`` 2.1 ps apart (compared, not judged), and
each resolved SDC gives the constraints' worst hold in both modes and worst setup in shift. The
resolved func SDC gives 0.0590 ns of worst setup where the constraints give 0.0612 ns (see Not
checked).

``make signoff`` at c1ec2c5, whose ``runs/signoff.csv`` is this run's, reused every stage of
the folder and gave SIGNOFF PASS with 29 passed, the record check among them (DRC 3,051 s at
14 jobs beside the own checks), and every own check passed again.

CI passed in 18 min 0 s in a fresh clone of f5f9d85 with an empty HOME, beside that ``make
signoff``, and in 15 min 38 s in a fresh clone of 98be86e beside the second sign-off run.

The record tables (``scripts/record_tables.tcl`` on this database):

.. Generated by scripts/record_tables.tcl from build/kathakali_eqt/reports/area_report and build/kathakali_eqt/reports/hold_report

.. table:: Hold buffers and delay cells by stage (limit 8% of standard-cell area at the end)

   ============  =====  =====  =======  ==========  ====================  ======
   stage         cells  added  removed  area (um2)  standard cells (um2)  share
   ============  =====  =====  =======  ==========  ====================  ======
   place         2      2      0        25.0        860264                0.003%
   cts           248    246    0        2447.3      914928                0.267%
   shift_hold    265    17     0        2587.5      915129                0.283%
   global_route  292    27     0        2857.7      943227                0.303%
   route         292    0      0        2857.7      945387                0.302%
   eco           521    229    0        4994.8      952317                0.524%
   final         521    0      0        4994.8      952327                0.524%
   ============  =====  =====  =======  ==========  ====================  ======

.. table:: Hold slack in func by domain pair, worst ns (failing/timed endpoints)

   =================  ==================  ================  ================  ================
   launch             capture             ss                tt                ff
   =================  ==================  ================  ================  ================
   clk_core           clk_core            0.429 (0/19501)   0.165 (0/19501)   0.085 (0/19501)
   clk_core           clk_fab             1.670 (0/43)      0.668 (0/43)      0.267 (0/43)
   clk_core           clk_smp             cut (8 bounded)   cut (8 bounded)   cut (8 bounded)
   clk_core           outputs (clk_core)  0.672 (0/99)      0.321 (0/99)      0.188 (0/99)
   clk_fab            clk_core            1.095 (0/200)     0.328 (0/200)     0.053 (0/200)
   clk_fab            clk_fab             0.480 (0/1048)    0.184 (0/1048)    0.088 (0/1048)
   clk_fab            outputs (clk_fab)   1.107 (0/35)      0.574 (0/35)      0.356 (0/35)
   clk_smp            clk_core            cut (84 bounded)  cut (84 bounded)  cut (84 bounded)
   clk_smp            clk_fab             cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   clk_smp            clk_smp             0.473 (0/2745)    0.224 (0/2745)    0.118 (0/2745)
   clk_smp            clk_ts              cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   clk_ts             clk_core            cut (33 bounded)  cut (33 bounded)  cut (33 bounded)
   clk_ts             clk_fab             cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   clk_ts             clk_ts              0.341 (0/212)     0.181 (0/212)     0.111 (0/212)
   inputs (clk_core)  clk_core            0.641 (0/437)     0.244 (0/437)     0.118 (0/437)
   inputs (clk_fab)   clk_fab             0.575 (0/135)     0.235 (0/135)     0.116 (0/135)
   inputs (clk_smp)   clk_smp             0.500 (0/44)      0.242 (0/44)      0.120 (0/44)
   inputs (clk_ts)    clk_ts              1.137 (0/2)       0.544 (0/2)       0.348 (0/2)
   unclocked inputs   clk_core            cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   unclocked inputs   clk_fab             cut (1 bounded)   cut (1 bounded)   cut (1 bounded)
   unclocked inputs   clk_smp             cut (2 bounded)   cut (2 bounded)   cut (2 bounded)
   unclocked inputs   clk_ts              cut (2 bounded)   cut (2 bounded)   cut (2 bounded)
   unclocked inputs   unclocked pins      cut (4 bounded)   cut (4 bounded)   cut (4 bounded)
   all endpoints                          0.341 (0/23718)   0.165 (0/23718)   0.053 (0/23718)
   =================  ==================  ================  ================  ================

.. table:: Hold slack in func at SRAM input pins, worst over the nine macros, ns (estimates: typical-only SRAM timing)

   ======  ========================================  ========================================  ========================================
   group   ss                                        tt                                        ff
   ======  ========================================  ========================================  ========================================
   addr0   1.065 u_coef_bank2 (0/78)                 0.534 u_coef_bank2 (0/78)                 0.328 u_coef_bank2 (0/78)
   din0    0.732 u_coef_bank3 (0/273)                0.359 u_coef_bank3 (0/273)                0.222 u_coef_bank3 (0/273)
   csb0    1.395 u_report_ram1 (0/9)                 0.749 u_report_ram1 (0/9)                 0.486 u_report_ram1 (0/9)
   web0    1.193 u_report_ram1 (0/7), 2 macros tied  0.643 u_report_ram1 (0/7), 2 macros tied  0.416 u_report_ram1 (0/7), 2 macros tied
   wmask0  9 macros tied                             9 macros tied                             9 macros tied
   addr1   0.856 u_report_ram0 (0/78)                0.417 u_report_ram0 (0/78)                0.268 u_report_ram0 (0/78)
   csb1    1.066 u_report_ram0 (0/9)                 0.516 u_report_ram0 (0/9)                 0.337 u_report_ram0 (0/9)
   ======  ========================================  ========================================  ========================================

.. table:: Hold slack in shift by domain pair, worst ns (failing/timed endpoints)

   =================  ==================  ==================  ==================  ==================
   launch             capture             ss                  tt                  ff
   =================  ==================  ==================  ==================  ==================
   clk_core tree      clk_core tree       0.429 (0/19185)     0.165 (0/19185)     0.085 (0/19185)
   clk_core tree      clk_fab tree        1.970 (0/43)        0.968 (0/43)        0.567 (0/43)
   clk_core tree      clk_smp tree        1.456 (0/8)         0.728 (0/8)         0.454 (0/8)
   clk_core tree      outputs (clk_scan)  0.742 (0/105)       0.362 (0/105)       0.221 (0/105)
   clk_fab tree       clk_core tree       1.395 (0/200)       0.627 (0/200)       0.353 (0/200)
   clk_fab tree       clk_fab tree        0.480 (0/1048)      0.184 (0/1048)      0.088 (0/1048)
   clk_fab tree       outputs (clk_scan)  1.170 (0/37)        0.622 (0/37)        0.387 (0/37)
   clk_smp tree       clk_core tree       0.680 (0/84)        0.262 (0/84)        0.090 (0/84)
   clk_smp tree       clk_fab tree        22.087 (0/1)        21.063 (0/1)        20.672 (0/1)
   clk_smp tree       clk_smp tree        0.473 (0/2717)      0.224 (0/2717)      0.118 (0/2717)
   clk_smp tree       clk_ts tree         22.172 (0/1)        21.146 (0/1)        20.747 (0/1)
   clk_ts tree        clk_core tree       1.250 (0/33)        0.494 (0/33)        0.282 (0/33)
   clk_ts tree        clk_fab tree        24.860 (0/1)        22.577 (0/1)        21.693 (0/1)
   clk_ts tree        clk_ts tree         0.755 (0/142)       0.339 (0/142)       0.189 (0/142)
   inputs (clk_scan)  clk_core tree       0.596 (0/445)       0.215 (0/445)       0.096 (0/445)
   inputs (clk_scan)  clk_fab tree        0.512 (0/135)       0.187 (0/135)       0.085 (0/135)
   inputs (clk_scan)  clk_smp tree        0.820 (0/44)        0.447 (0/44)        0.279 (0/44)
   inputs (clk_scan)  clk_ts tree         1.381 (0/2)         0.722 (0/2)         0.474 (0/2)
   unclocked inputs   clk_core tree       cut (1430 bounded)  cut (1430 bounded)  cut (1430 bounded)
   unclocked inputs   clk_fab tree        cut (193 bounded)   cut (193 bounded)   cut (193 bounded)
   unclocked inputs   clk_smp tree        cut (30 bounded)    cut (30 bounded)    cut (30 bounded)
   unclocked inputs   clk_ts tree         cut (72 bounded)    cut (72 bounded)    cut (72 bounded)
   unclocked inputs   unclocked pins      cut (24 bounded)    cut (24 bounded)    cut (24 bounded)
   all endpoints                          0.429 (0/23370)     0.165 (0/23370)     0.085 (0/23370)
   =================  ==================  ==================  ==================  ==================

.. table:: Hold slack in shift at SRAM input pins, worst over the nine macros, ns (estimates: typical-only SRAM timing)

   ======  ========================================  ========================================  ========================================
   group   ss                                        tt                                        ff
   ======  ========================================  ========================================  ========================================
   addr0   1.065 u_coef_bank2 (0/78)                 0.534 u_coef_bank2 (0/78)                 0.328 u_coef_bank2 (0/78)
   din0    0.732 u_coef_bank3 (0/273)                0.359 u_coef_bank3 (0/273)                0.222 u_coef_bank3 (0/273)
   csb0    1.395 u_report_ram1 (0/9)                 0.749 u_report_ram1 (0/9)                 0.486 u_report_ram1 (0/9)
   web0    1.193 u_report_ram1 (0/7), 2 macros tied  0.643 u_report_ram1 (0/7), 2 macros tied  0.416 u_report_ram1 (0/7), 2 macros tied
   wmask0  9 macros tied                             9 macros tied                             9 macros tied
   addr1   0.856 u_report_ram0 (0/78)                0.417 u_report_ram0 (0/78)                0.268 u_report_ram0 (0/78)
   csb1    1.066 u_report_ram0 (0/9)                 0.516 u_report_ram0 (0/9)                 0.337 u_report_ram0 (0/9)
   ======  ========================================  ========================================  ========================================

Parasitics: build/kathakali_eqt/final_max.spef, build/kathakali_eqt/final_min.spef, build/kathakali_eqt/final_nom.spef.
record_tables: wrote build/kathakali_eqt/reports/record_tables.rst


Not checked
-----------

- The REPORT_THRESHOLD 0 stage runs two frames from reset. Long random traffic with the field at
  0 was not run.
- The pilot case is played in the mapcases run, since sign-off allows twelve runs.
- The second sign-off run (98be86e's skew database) was stopped in its DRC, so that database's
  DRC was not read. Its LVS, routing and antenna checks passed.
- The first readback of the hand-off views (the ECO's database) found the resolved func SDC's
  worst setup 2.2 ps below the constraints' own (0.0590 against 0.0612 ns), inside the check's
  10 ps. The resolved SDC names one register as the reference pin of each port budget, where the
  constraints take the mean clock arrival.
- The lock check is N/A in the clone, which has no lock folder beside it. In the main checkout
  ``signoff run signoff/kathakali_eqt.toml --only lock`` passes.
- Every SRAM-path figure rests on typical-only Liberty and is an estimate.
