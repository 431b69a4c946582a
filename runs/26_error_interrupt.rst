Run 26: release 1.2, the error interrupt as a functional ECO
=============================================================

Release 1.2 adds IRQ_STATUS bit 2 (ERROR, the OR of STATUS bits 3:0) and its enable in
IRQ_ENABLE bit 2 (``doc/interface.rst``, Error interrupt). The change reaches the layout as a
functional ECO on release 1.1's final database. The frozen RTL, bench and flow build release
1.1 unchanged, and the change is ``eco/error_interrupt.patch``, which make applies to a copy
(``doc/implementation.rst``, Functional ECO).

How the run was built
---------------------

A fresh clone of db5244e with an empty build folder ran ``make gds`` at 8 threads, 14 for the
routing stages and the timing ECO. Its ``route.odb``, ``eco.odb`` and ``final.odb`` are byte for
byte run 25's, so release 1.1's database was rebuilt exactly. The clone then took 3a5845c, whose
``make hashes`` prints every base stage hash as the stamps of the empty-folder build (views
4903e0cf8b50d26b to gds 1d3caabccccd6448), so make reused all of them, and ``make signoff`` ran
release 1.1's sign-off beside the ECO stage, then the ECO's sign-off and the own checks on both
databases. While the ECO stage ran, the clone took eceeb31, which adds only the ECO
configuration's rows of ``runs/signoff.csv``. ``make handoff`` and ``make handoff_check`` ran in
the same folder beside the ECO's sign-off run.

Results
-------

``make signoff`` ended with SIGNOFF PASS for ``kathakali_eqt`` (release 1.1's database) and
SIGNOFF PASS for ``kathakali_eqt_eco`` (release 1.2's), and every own check passed on both
databases: the scan flush on all eight chains, the four-state reset check, the clock report,
the hold report and the area report. Release 1.1's run passed 29 checks, with lock, frozen,
rebuilt, levels and faults not applicable, and the ECO's run passed 30, with lock, rebuilt, levels and
faults not applicable. Lock is not applicable in the clone, which has no lock folder beside it.
The ECO's coverage is 99.87% of lines and 98.90% of branches of the patched RTL, and its mutants
28 of 30 and 20 of 20. CI passed in 17 min 44 s in a fresh clone of eceeb31 with an empty HOME,
beside this run.

The ECO database is byte for byte that of trial C below, whose sign-off run recorded the ECO
configuration's rows of ``runs/signoff.csv``. The ECO stage took 1,157 s (19 min) at 14 routing
threads beside release 1.1's sign-off run, against 1,216 s for trial C. Most of it is reading
the database, three detailed routes of the touched nets (after the edits, after the antenna
diodes and after the sizing for setup) and three extractions.

.. list-table:: The frozen check against the goals set before the first ECO run
   :header-rows: 1

   * - figure
     - goal
     - estimate behind the goal
     - run 26
   * - cells_added
     - at most 210
     - 65 cone gates, 1 register, up to 10 diodes, up to 2 fill cells per new cell
     - 80: 65 cone gates, the new register and 14 buffers of the slew repair; the 3 antenna
       diodes and the fill are not among them
   * - cells_removed
     - at most 160
     - up to 20 gates of the old cones, and fill
     - 21: 16 gates and 5 repair buffers of the old cones
   * - cells_resized
     - none set
     -
     - 3: ``irq_enable[1]_reg`` and ``status_sticky[1]_reg`` (sdfxtp_1 to sdfxtp_2, by the
       slew repair) and ``u_classifier/_1953_`` (nand3_1 to nand3_2, for setup)
   * - cells_moved
     - 0
     - every other cell locked
     - 0
   * - nets_rerouted
     - at most 250
     - about 115 nets with a new or lost pin, as many again ripped up
     - 228

Cells and nets came in under the goals. The estimate of removed cells counted fill, which the
check does not count, and the estimate of added cells left out the slew repair's buffers.

.. list-table:: Sign-off slack before (release 1.1) and after (release 1.2), ns
   :header-rows: 1

   * - mode and corner
     - setup, 1.1
     - setup, 1.2
     - hold, 1.1
     - hold, 1.2
   * - func ss_100C_1v60
     - +0.00131
     - +0.01024
     - +0.39374
     - +0.39374
   * - func tt_025C_1v80
     - +2.8957
     - +2.8964
     - +0.16754
     - +0.16754
   * - func ff_n40C_1v95
     - +3.9277
     - +3.9280
     - +0.06778
     - +0.06746
   * - shift ss_100C_1v60
     - +0.47161
     - +0.48163
     - +0.39374
     - +0.39374
   * - shift tt_025C_1v80
     - +4.8265
     - +4.8265
     - +0.14150
     - +0.14065
   * - shift ff_n40C_1v95
     - +6.6260
     - +6.6272
     - +0.04724
     - +0.04692

Setup at ss gained 8.9 ps on the timestamp-to-stamp path from the sized nand3, and its worst
endpoint moved from ``stamp[23]`` to ``stamp[27]``. The changed endpoints themselves have room:
at the slow and fast corners together, ``ahb_irq_reg/D`` +6.457 ns setup and +0.381 ns hold,
``ahb_hrdata[2]_reg/D`` +3.383 and +0.277 ns, ``irq_enable[2]_reg/D`` +9.796 and +0.344 ns,
and its scan input +0.277 ns hold (``eco_timing.txt`` of the ECO stage). Hold moved by under a
picosecond on the shift path into ``u_map_loader/parity[14]_reg``, from the rerouted
neighbours.

The hold-buffer share is 0.58% of standard-cell area (555 cells, 5,481.5 um2), as in release
1.1: the ECO adds no hold cell. The own clock report reads insertion and skew within a picosecond of
run 25's at every corner, with one more register on clk_fab.

Hand-off
--------

``make handoff`` built release 1.2's views from the ECO database in
``build/kathakali_eqt_eco/handoff/`` (GDS, abstract, netlists, SPEF at three RC corners, the
SDC of each mode and a timing model for each mode at ss, tt and ff), and ``make
handoff_check`` passed on them:

::

    handoff_check: OpenROAD placed the block, 296 signal pins, and routed two chip nets to it
    handoff_check: gds box 0.000 0.000 5721.480 1145.120
    handoff_check: func 534 port checks compared, model against flat, in build/kathakali_eqt_eco/handoff_check/compare_func.txt
    handoff_check: func ahb        out setup largest difference -0.0003 ns at ahb_hrdata[10] (model 19.9255, flat 19.9258)
    handoff_check: shift scan       out hold  largest difference +0.0021 ns at scan_out[2] (model 4.2111, flat 4.2090)
    handoff_check: func SDC worst max: hand-off 0.0102, constraints/ 0.0102
    handoff_check: shift SDC worst min: hand-off 0.3937, constraints/ 0.3937
    handoff_check: PASS

The ss models agree with the flat block within 0.3 ps on every func port check, and on the shift
checks but one, the scan output hold of 2.1 ps that run 25 showed too (compared, not judged).

Not checked
-----------

- The patched bench reaches the interrupt's meeting cases with MAP_REJECTED alone, places no
  read exactly at edge 4 of rst_core_n, sweeps the enable-clear pulse only for ERROR, and gives
  each reset one seeded time a run (``doc/design_review.rst``, E2 to E4). The mutant draw holds
  one mutant in the new logic. Eight hand-made faults in a copy of the RTL, each caught by the
  new phase, stand in for the rest, and are not kept as sign-off faults.
- ``eco/picture.tcl`` marks the 65 copied gates and the new register, not the slew repair's
  14 buffers.
- The lock check is N/A in the clone, which has no lock folder beside it. In the main checkout
  ``signoff run signoff/kathakali_eqt_eco.toml --only lock`` passes.
- Every SRAM-path figure rests on typical-only Liberty and is an estimate.

The Makefile fault
------------------

Trials stopped twice with ``cannot open 'eco/apply.tcl'``, and this run's first start at
c2da7fa did too: the file was gone from the checkout. strace showed ``rm -f
build/kathakali_eqt/stamps/eco/cones.py eco/apply.tcl eco/picture.tcl-*`` at every make
start. Make 4.4 exports every variable to ``$(shell)`` calls, and with
``.EXPORT_ALL_VARIABLES`` the stage-forgetting function ``forget`` was expanded again for the
shell of the ECO's ``$(call hash,...)``, with that call's file list as its first argument. The
base hashes are computed before ``forget`` is defined, so the base flow never met it. 3a5845c
unexports the helper functions. That start was stopped and restarted at 3a5845c.

What the ECO does
-----------------

``eco/cones.py`` synthesizes nothing itself. ``make eco_synth`` ran ``flow/synth.tcl`` on the
patched copy, and the ECO's ``files.synth`` takes the AHB slave's module from that netlist and
every other module from release 1.1's (81,378 cells against 81,359). The equivalence step proved
3,335 of the AHB slave's points equal to release 1.1's and left two unproven,
``ahb_hrdata[2]_reg.D`` and ``ahb_irq_reg.D``. With the new ``irq_enable[2]_reg`` these are the
three changed registers. Their cones hold 65 gates after ABC's fanout buffers are passed through.

::

    eco: 3 changed registers, 65 cone cells
    eco: new register u_ahb/irq_enable\[2\]_reg (sky130_fd_sc_hd__sdfxtp_1) after u_ahb/irq_enable\[1\]_reg, before u_ahb/irq_enable\[0\]_reg/SCD
    eco: 56 inputs from outside the cones, 19 of them on a buffered copy of their signal
    eco: 21 cells swept
    [INFO RSZ-0039] Resized 18 instances.
    [INFO RSZ-0038] Inserted 14 buffers in 15 nets.
    eco: u_ahb/irq_enable\[1\]_reg resized in place from sky130_fd_sc_hd__sdfxtp_1 to sky130_fd_sc_hd__sdfxtp_2
    eco: u_ahb/u_status/status_sticky\[1\]_reg resized in place from sky130_fd_sc_hd__sdfxtp_1 to sky130_fd_sc_hd__sdfxtp_2
    eco: u_classifier/_1512_ stays sky130_fd_sc_hd__xnor2_2, a larger cell would overlap a neighbour
    eco: u_classifier/_1953_ sized from sky130_fd_sc_hd__nand3_1 to sky130_fd_sc_hd__nand3_2 for setup

The new register is a scan flop on chain 6, between ``irq_enable[1]`` and ``irq_enable[0]``, on
their clk_fab leaf and scan enable. Chain 6 grows from 1,415 to 1,416 flops, so every chain but
chain 7 now holds 1,416. No register is left off a chain. The 21 swept cells are the gates and
repair buffers that only the old data cones of ``ahb_hrdata[2]_reg`` and ``ahb_irq_reg`` read,
and they are the frozen check's listed exceptions, with the new register on the clk_fab tree.

.. image:: 26_eco_area.png

The changed area, x 614 to 969 um and y 494 to 589 um, west of the die's centre near the AHB
pins. New cells are orange and the routed wires of their nets are coloured by layer, drawn by
``eco/picture.tcl`` from the ECO database.

Trials on run 25's database
---------------------------

Eleven trial ECO runs on run 25's folder came before this run. Eight stopped in the script
(name escapes in the chain list, a rebuffered reset driver, a Liberty query over two corners, an
overlap with fill after sizing, and the Makefile fault below), and three completed. Trial A was
judged by two sign-off runs that left out the sources and bench checks, trials B and C by whole
sign-off runs of the ECO configuration.

.. list-table::
   :header-rows: 1

   * - trial
     - ECO
     - sign-off
     - cause and fix
   * - A
     - 66 added, 21 removed, 204 nets rerouted
     - electrical: 44 pins over 0.5 ns at ss, worst ``u_ahb/eco_2155/Y`` (a221oi_1, 45.37 fF)
       at 2.371 ns, and ``read_high_word_reg/Q`` at 0.680 ns; setup -0.0033 ns on
       ``timestamp_value[1]`` to ``stamp[23]``. DRC, LVS, rtl, equiv and frozen passed.
     - Size-1 gates drove the new nets, and flops of release 1.1 took new far loads. The cone
       inputs were connected to their root nets first and moved to the nearest copy later, and
       the incremental global route rerouted every root net so touched, ``timestamp_value[2]``
       at the timestamp unit among them, which added 0.97 fF to bit 1's net beside it. Inputs
       are now connected once, to the chosen copy, and ``repair_design`` sizes and buffers the
       new nets with every other cell and net held.
   * - B
     - 80 added, 21 removed, 2 resized, 221 nets rerouted
     - electrical passed; setup -0.0081 ns on the same path, every other check passed
     - The detailed router also rerouted classifier nets that it ripped up near the new wires.
       The last timestamp wire buffer's net gained 2.4 fF and ``u_classifier/_1518_``'s
       0.7 fF, 10 ps on a path that release 1.1 met by 1.3 ps. The ECO now extracts the
       routed block and sizes gates in place on paths below ``PATCH_SETUP_MARGIN`` (0.02 ns).
   * - C
     - 80 added, 21 removed, 3 resized, 228 nets rerouted
     - SIGNOFF PASS, setup +0.0102 ns, hold +0.0469 ns; its figures are the ECO configuration's
       rows of ``runs/signoff.csv``
     - 
