Timing constraints
==================

Kathakali-EQT is timed in two modes, each with its own SDC in ``constraints/``. Functional mode
(``kathakali_eqt_func.sdc``) runs the four clocks of the design. Scan shift mode
(``kathakali_eqt_shift.sdc``) runs one tester clock on all four clock ports. Both source
``kathakali_eqt_common.tcl`` for drivers, derates and the slew limit, and
``/opt/signoff/sdc.tcl`` for the port budgets. The flow reads the functional SDC. Sign-off reads
both, as the modes ``func`` and ``shift`` of ``signoff/kathakali_eqt.toml``.

The SDCs name only top ports, clocks and library cells, so you can read them on the synthesized
netlist, on any database of the flow and on the flat layout that sign-off extracts.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - clk_core
     - clk_core
     - 12.20703125
     - 0.3662109375
     - 0.05
   * - clk_smp
     - clk_smp
     - 9.765625
     - 0.29296875
     - 0.05
   * - clk_fab
     - clk_fab
     - 24.4140625
     - 0.732421875
     - 0.05
   * - clk_ts
     - clk_ts
     - 97.65625
     - 2.9296875
     - 0.05
   * - clk_scan (shift)
     - all four
     - 40
     - 1.2
     - 0.05

The setup uncertainty is 3% of each period, and every figure is the exact one of the
specification, not a rounded one. clk_fab is created on its own port with the waveform
``{0 12.20703125}``, so its rising edges fall on every other rising edge of clk_core. The two
clocks come from one root, so every path between them is timed in both directions. Their ports
are aligned only within 0.3 ns, and that skew is added to the uncertainty of those paths:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup (ns)
     - Hold (ns)
   * - clk_core to clk_fab
     - 0.732421875 + 0.3 = 1.032421875
     - 0.05 + 0.3 = 0.35
   * - clk_fab to clk_core
     - 0.3662109375 + 0.3 = 0.6662109375
     - 0.05 + 0.3 = 0.35

The clk_core to clk_fab paths end at the AHB slave. They are the STATUS, IRQ_STATUS,
REPORT_STATUS, count and TIMESTAMP values into the read data register, the freeze and report-ready
flags into ahb_irq's register and, from release 1.2, STATUS bits 3:0 into ahb_irq's register as
IRQ_STATUS.ERROR. The clk_fab to clk_core paths are the configuration registers and the posted
writes. Each is a single-cycle path on the shared root, and none needs a synchronizer.

clk_smp and clk_ts are asynchronous to every other clock.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
   * - test_mode
     - 0
     - 1
   * - scan_en
     - 0
     - 1
   * - scan_in
     - 0
     - timed against clk_scan

In functional mode test_mode keeps the reset synchronizers in use and scan_out low, and scan_en
makes every register capture its D input. scan_in then reaches only scan data pins that nothing
selects, so it is held at 0 too. In shift mode scan_en selects every scan input, test_mode
bypasses the reset synchronizers so that the tester holds the resets, and scan_out shows the
chain ends.

Port budgets
------------

A budget is the time that the logic outside uses, counted from the mean arrival of the clock at
the registers inside. Each SDC sets its delays with ``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``. Before the clock tree is built this gives ``-clock CLOCK``. Once it is
built, it adds a ``-reference_pin`` on the register nearest the mean at every corner, so the
budget moves with the tree. Minimum delays are 0 ns everywhere, which means that data may change
right at the mean clock edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget (ns)
     - Share of period
     - Left inside (ns)
   * - FFT bins, in
     - fft_valid, fft_i, fft_q, fft_index
     - clk_smp
     - 3.9
     - 40%
     - 5.57
   * - Demapper lanes, out
     - dm_valid, dm_data
     - clk_core
     - 4.9
     - 40%
     - 6.94
   * - Demapper ready, in
     - dm_ready
     - clk_core
     - 4.9
     - 40%
     - 6.94
   * - Burst map, in and out
     - map_valid, map_data, map_ready
     - clk_core
     - 6.1
     - 50%
     - 5.74
   * - AHB-Lite, in and out
     - ahb_*
     - clk_fab
     - 11.0
     - 45%
     - 12.68
   * - Timestamp sync, in
     - ts_sync
     - clk_ts
     - 45
     - 46%
     - 49.73
   * - Every data port (shift)
     - all but clocks, resets, test_mode and scan_en
     - clk_scan
     - 16
     - 40%
     - 22.8

The time left inside is the period less the budget and the setup uncertainty. The burst map's
share is larger because the MAP processor sits across the die. The demapper's ready input and
the map's ready output take the budget of their stream, and the shift budget is 40% of the tester
period, both by the project's choice.

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and the clock ports by
``sky130_fd_sc_hd__clkbuf_8``. Outputs carry 10 fF on dm_valid and dm_data in functional mode
and 20 fF everywhere else.

Asynchronous inputs and crossings
---------------------------------

The resets rst_core_n, rst_smp_n, rst_fab_n and rst_ts_n have no input delay. In functional mode
rst_core_n and rst_fab_n reach only the first stage of their ``reset_sync_clocked``, and
rst_smp_n and rst_ts_n only the two stages of their ``reset_sync``. In shift mode each reaches
every register of its domain through the bypass. The pins are bounded with
``set_max_delay -ignore_clock_latency`` and their hold checks are cut.

The internal resets need no exception. Each starts at the last register of its synchronizer, on
a clock edge, and is timed to every register it reaches as a single-cycle path: recovery and
removal at an asynchronous clear, setup and hold where a register resets synchronously. For
clk_core and clk_fab both edges of the reset come from the clock. Note that recovery and removal
check only the release of an asynchronous clear, and the timer does not follow a clear to the
register's output. Every register that the other synchronous clock reads directly, that drives
a port or that drives an SRAM pin therefore resets synchronously, so that its reset value leaves
on a clock edge and is timed (see :doc:`plan`). For clk_smp and clk_ts the checks cover the release, and the assertion reaches
other domains only through synchronizers.

Every path between clk_smp or clk_ts and another clock is bounded by one clk_smp period in the
same way. These paths are the ingress FIFO's Gray pointers, its write_live and read_live flags,
the timestamp's Gray count and valid flag, each into a two-stage ``sync_cell``, and the FIFO words,
which clk_core reads only after the pointer that covers them has been synchronized. Scan chains
also pass between these clocks through lockup latches, and those paths matter only in shift. No
clock group or full false path is used, so every crossing keeps a bound.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on test_mode
     - func
     - Functional mode uses the synchronized resets and keeps scan_out low.
   * - ``set_case_analysis 0`` on scan_en
     - func
     - Functional mode captures every register from its D input.
   * - ``set_case_analysis 0`` on scan_in
     - func
     - scan_in reaches only scan data pins, which scan_en = 0 leaves unselected.
   * - ``set_case_analysis 1`` on test_mode
     - shift
     - The tester holds the resets and reads scan_out.
   * - ``set_case_analysis 1`` on scan_en
     - shift
     - Every scan register takes its scan input.
   * - ``set_max_delay -ignore_clock_latency 9.765625`` from the four resets
     - both
     - The resets are asynchronous. The bound limits their spread like that of any crossing.
   * - ``set_false_path -hold`` from the four resets
     - both
     - The reset synchronizers sample or release the pins in func, and the tester holds them
       while it shifts.
   * - ``set_max_delay -ignore_clock_latency 9.765625`` from clk_smp, from clk_ts, and from
       clk_core and clk_fab to clk_smp and clk_ts
     - func
     - The clocks are asynchronous. Every crossing goes through a synchronizer, or is a FIFO
       word read behind one, and must settle within one clk_smp period.
   * - ``set_false_path -hold`` on the same clock pairs
     - func
     - Clocks with no phase relation have no hold relation to check.

The longest bound, 9.765625 ns, is the specification's limit on any crossing or asynchronous
input.

Derates and limits
------------------

Cells and nets are derated by 5%, early and late, at every corner. The SRAMs have a typical view
only, so their cell delays are derated by 10% with
``set_timing_derate -cell_delay`` on ``[get_lib_cells */sky130_sram_*]``.

The SRAM Liberty limits the slew on the address and mask pins (addr0, addr1 and wmask0) to
0.04 ns, which no sky130 cell can drive. The SDC sets ``set_max_transition 0.5`` on the design,
the SRAM's own limit on its other inputs, and sign-off holds those pins to it under
``[[timing.macro_pin]]``. The flow reads run-time copies of the SRAM views from
``build/kathakali_eqt/views``, with the 0.04 ns limit removed from the Liberty. A driver placed
at each of these pins keeps their slew well below the limit.

Using the constraints in the flow
---------------------------------

Read the functional SDC before placement, with ideal clocks. After clock tree synthesis, set
``::clock_tree_built`` to 1 and read it again before timing repair. The SDC then propagates every
clock, and the port delays take their reference pins from the built tree. ``signoff run --early``
reads the SDCs in the same way, with ``::clock_tree_built`` at 1 and ideal clocks.
