Mutants failed on the RTL as Yosys reads it
===========================================

The first ``signoff run --only lock,design,bench,coverage,mutants`` on the tree of 7d98257 passed
the bench (17 of 17 items) and coverage (99.9% of lines, 98.9% of branches), but the mutants check
could not start::

   error run: with no mutant on, run test=workload of tb_kathakali_eqt does not pass on the RTL
   as Yosys reads it: BENCH FAIL stimulus: report 0 (half 0, 0): got 8a000180 3fe940db,
   expected ff830228 00270000

Lane words and register checks passed there; every report word was wrong. Traces of the report
unit in both builds showed the first difference in ``frame_bursts`` after a frame start of parity
1. The report unit saved each frame's burst count, base slot and flags with part-selects whose
base depends on the frame parity (``frame_bursts[5*parity_new +: 5]``). Yosys writes such a
select back as a select at a negative offset, which Verilator computes wrongly, so those frames
lost their count and their reports were never finished.

Commit 78efaff writes each parity's fields with fixed part-selects. All eleven runs then pass on
both the RTL and the Yosys-read RTL with signoff's models, and the mutants check runs:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - 30 over all modules
     - 25 (83.3%)
     - 85%
   * - 20 in control logic
     - 19 (95%)
     - 70%

The survivors, each listed as open until a better test catches it:

- ``timestamp.v:23``, a constant bit of ``settle_next``
- ``plog.v:19``, exponent bit 1 stuck at 1 in the estimator's power logarithm
- ``kathakali_eqt.v:91``, ``scan_in[1]`` stuck at 1 (visible only with test_mode high, where the
  stitched netlist shows the chain instead)
- ``slicer.v:13``, bit 9 of the kept offset stuck at 0, which no legal b (at most 12) reaches
- ``report_unit.v:382``, the frame-end wait shortened from 11 to 9 cycles
- control: ``classifier.v:244``, ``window_current`` stuck at 0 in the urgent descriptor preload

Better tests then caught three more: a timestamp read back to back across a ts_sync restart
(the count must not show before the sixth edge), a map whose check word arrives about ten cycles
before its symbol with two more maps behind it (the urgent descriptor preload), and a smallsym
frame whose burst powers step down to give log exponents from 0 to 12. On the tree of a264f77 the check
passes:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - 30 over all modules
     - 27 (90%)
     - 85%
   * - 20 in control logic
     - 20 (100%)
     - 70%

Three survivors remain, with the reason for each:

- ``kathakali_eqt.v:91``, ``scan_in[1]`` stuck at 1: scan_out follows scan_in only with test_mode
  high, where the stitched netlist shows the chain instead, so a bench test of it would fail
  gate-level simulation. The scan shift simulation of the next milestone covers the chains.
- ``slicer.v:13``: the bit is used only for b of 13 or more, which the loader rejects.
- ``report_unit.v:382``: the frame-end wait becomes 6 cycles instead of 12, and everything the
  report reads first has arrived by then. The wait is longer than it needs to be; no legal input
  shows the difference at the ports.

Later run on 9715687's RTL
--------------------------

The test-mode run now shifts 2,048 cycles of 55 and then of AA into all eight chains and checks
scan_out for 64 cycles after each. The flush is longer than any stitched chain (about 1,400
flops), so the check holds on the RTL and on the stitched netlist alike; it has been run on the
RTL only. It failed on a copy of the RTL with ``scan_in | 8'h02`` (``scan_out 57 after 2049
shift cycles of scan_in 55``) and kills the ``kathakali_eqt.v:91`` survivor.

``signoff run --only lock,design,bench,coverage,mutants -j 4`` then caught 28 of 30 (93.3%) over
all modules and 20 of 20 in control logic, with the bench and coverage passing. The slicer and
frame-end wait survivors stay, for the reasons above and in ``tb/README.rst``. A frame-end wait
of 6 cycles differs from the design only when two frames end within about 12 cycles, which the
plan's frame spacing rules out.
