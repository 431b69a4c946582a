Report unit flags cleared at a frame start
==========================================

The report unit keeps a seen flag and a frozen flag for each burst number of each frame parity,
and a valid flag for the summary run in progress. Each is cleared at the start of the next frame
of its parity. No bench run set one of these flags in a frame and read it again in a later frame
of the same parity, so removing a clear left every run passing. With ``rtl/report_unit.v`` line
194 (``burst_frozen[31:16] <= 16'd0;``) or line 198 (``burst_frozen[15:0] <= 16'd0;``) replaced
by ``;``, ``signoff run --only bench`` at 287f9d1 passed 18 of 18 items. Line 195, the matching
seen clear, had survived the CI mutants check in the same way before 0877376 added the collide
run's stage of bursts without a final-preamble bin.

Two stages were added to the collide run at 9076f88. In the first, frames 1 and 2 after reset
hold a probe and two bursts after its preamble bins, which must report frozen, and frames 3 and
4 reuse the same report slots and parities with no probe. In the second, a summary run of large
weights ends frame 1, frame 2 has no summary tap, and frame 3 begins with a run of the same
burst number with small weights. The runs below used Verilator with the sign-off bench's build
options and its SRAM models, on the collide run.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds
     - Result at 9076f88
   * - as committed
     - 1 to 7
     - pass
   * - line 194 removed
     - 1 to 3
     - fail at frame 3: ``report word 1 41a4a180, expected modem 131, probe 0, frozen 0``
   * - line 198 removed
     - 1 to 3
     - fail at frame 4: ``report word 1 46a4a180, expected modem 141, probe 0, frozen 0``
   * - line 195 removed (seen)
     - 1 to 3
     - fail at frame 3 of the earlier stage: ``report 60000180 13a754d9``
   * - line 199 removed (seen)
     - 1 to 3
     - fail at frame 4 of the earlier stage
   * - running clear removed (line 226)
     - 1 to 3
     - fail: ``modem 181 (frame 3 burst 1) holds summary 128, expected 16``
   * - summary rows not cleared (``row_clear`` tied to 0)
     - 1
     - pass in all twelve sign-off runs

The summary rows' clear does not reach a port. A row is read only for a burst with a
final-preamble bin, whose own taps write the row before it is read, and a burst without one
writes no modem entry. ``tb/README.rst`` lists it under what is not checked.

``signoff run --only bench,coverage,mutants`` at 9076f88::

   PASS  bench        18 of 18 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 271 s

Coverage stays at 99.87% of lines and 98.90% of branches, and the mutants check at 28 of 30 and
20 of 20 with the same two survivors (``slicer.v:13``, ``report_unit.v:386``). No RTL changed,
so the layout and the full sign-off were not run again. The new stages ran on Verilator only.
CI (``.ci/run``) passed in 13 min 26 s in a fresh clone of 9076f88 with an empty HOME, with the
same bench, coverage and mutants figures.
