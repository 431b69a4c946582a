Run 11: timing-weighted placement, the report SRAM move and the routed pass
=============================================================================

Run 10 found the mapping and the density with placements without timing weights. With timing
weights the cells crowd back into the band between the macro rows above coef_bank0, and this
run found why and moved two SRAMs. RTL and flow commits are named per trial.

Placement with timing weights
-----------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Placed WNS clk_core (ideal clocks)
     - Probe global route
   * - density 0.33, routability mode, report SRAMs in the north row
     - 2064668 (RTL 0b95567)
     - -2.030 ns, 516 endpoints
     - the flow's global route stage was still in its overflow rounds (52 of 100) after about
       25 minutes and was stopped, with the probe of the same placement
   * - density 0.45, otherwise the same
     - 2064668 (RTL 0b95567)
     - -1.139 ns, 374 endpoints
     - 5,448 overflow on 5,154 edges, 1,082 s; worst 100 um tiles (1300, 700) 198,
       (1800, 100) 165, (1300, 1000) 146
   * - density 0.33, report SRAMs in the south row
     - c941198 settings on RTL adedc59
     - -2.008 ns, 470 endpoints
     - 0 overflow, 152 s

The overflow of the second trial, by layer::

   met1  678052  275221  40.59%  3 / 1 / 2285
   met2  737958  233702  31.67%  1 / 3 / 1951
   met3  688190  216968  31.53%  4 / 1 /  584
   met4  459618   37279   8.11%  1 / 2 /  430
   met5   91154   16734  18.36%  1 / 0 /  198

and of the third::

   met1  676870  280563  41.45%  0 / 0 / 0
   met2  737627  223112  30.25%  0 / 0 / 0
   met3  688166  243303  35.36%  0 / 0 / 0
   met4  459413   39769   8.66%  0 / 0 / 0
   met5   91070   23345  25.63%  0 / 0 / 0

Cause and fix
-------------

The worst tiles of every congested trial lie between x = 1100 and 2000 um, where report_ram1
(north row, to 1611 um) overlapped coef_bank0 (south row, from 1311 um) and left a band of
223 um between the rows. Every net between the west end (the AHB slave, the MAP stream, the
map loader and the report SRAMs) and the rest of the block crossed there, and timing weights
pull those cells together. The south-west corner stayed empty in every placement. The report
SRAMs now stand in the south row west of coef_bank0, mirrored so that port 1 faces the south
edge (``FLOOR_REPORT_SOUTH``, :doc:`../doc/floorplan`). The review of the move
(``doc/design_review.rst``, F1 to F3) pointed out that the burst map SRAM and report_ram0 leave
a band of the same size at the west end; it carries only the west pins' nets, and the probe
route above found no overflow there. ``runs/11_congestion.png`` is the probe's congestion map.

The worst placed paths of all three trials ran from the ingress FIFO head to the map loader's
buffer, 2.5 mm west, with 16 wire buffers. The loader now takes its write grant from a
register in the classifier (RTL 1d0ea1d, merged in c941198's parent), which the routed pass
below includes.

Routed pass
-----------

The default flow at dd384c6 (build folder ``r11``, RTL with the map loader change), from a clean
synthesis:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid and scan swap
     - 60, 5, 13 and 4 s
     - 81,028 synthesized cells
   * - global placement with timing weights
     - 1,380 s
     -
   * - detailed placement
     - 124 s
     - clk_core -1.891 ns (289 endpoints), clk_fab +1.410 ns, ideal clocks
   * - clock tree with its repairs
     - 650 s
     - mean register arrival clk_core 2.861 ns, clk_fab 2.870 ns at ss; clk_core -0.821 ns
       (210 endpoints), clk_fab +0.786 ns, hold +0.098 ns or better at ss and ff
   * - shift-mode hold
     - 36 s
     -
   * - global route, first run
     - about 14 min to the end of the 100 overflow rounds
     - 71 overflow on 44 edges, all in the south channel at x = 2000 to 2200 um
   * - antenna repair at global route
     - stopped after 8 min
     - 3,172 diodes placed; the reroute of their nets sat in ``FastRouteCore::mazeRouteMSMD``
       under ``GlobalRouter::repairAntennas``, as in runs 06 and 07

The worst placed paths now start at the burst map input (``map_data``, 6.1 ns input delay)
and end in the map loader's header decode (``error``, ``map_ready``, ``started``), six gates
and six wire buffers from the west pins.

The 44 overflowed edges lie where lane 0's demapper pins leave the south edge between
coef_bank0 and coef_bank1 and cross the channel along the south edge, which carries the AHB
slave's read buses of the banks and of the report SRAMs (``u_ahb/net*``, ``sram_read*``, 336
net crossings of 459) and the lane's output buffer nets (67). The clock tree and the hold
buffers filled the channel that the probe route of the placement alone had left clear.

With overflow left, the antenna repair cannot finish, so the stage was stopped and the pass
was run again from the global route with the antenna repair at global route and after the
detailed route left out and no ECO round (``GRT_ANTENNA_ITERATIONS=0
ROUTE_ANTENNA_ROUNDS=0 ECO_ROUNDS=0``), to measure the routed design inside this session.
The global route again ended its 100 rounds with 71 overflow, and the setup repair that follows
stopped the stage::

   [ERROR GRT-0013] Net u_map_loader/net68675 is not present in FastRouteCore structures when
   trying to merge with net u_map_loader/net50299

The repair had removed a buffer while the incremental route was open, and the merge of the two
nets reached the router. The setup repair at global route now runs with
``-skip_buffer_removal`` (commit 32ad982), and the stage was
run again. The ECO stage's setup repair has the same form and is not changed yet.

The second global route (942 s) ended with the same 71 overflow. On global-route parasitics at
ss after its repairs::

   timing: setup  clk_core   -2.008   -225.995  607
   timing: setup  clk_fab    -1.122     -1.122    1
   timing: hold   clk_core    0.080      0.000    0
   timing: hold   clk_fab    -0.306     -0.413    2

The worst setup paths are now inside lane 1's complex multiplier (``first_high`` to
``rounded_i``), 14 nand2 and 20 wire buffers: at density 0.33 the multiplier's cells spread
over a wider area than its logic can afford at ss.

The detailed route then took 806 s with 14 threads and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1251 net violations.

The ECO stage (no round) took 79 s, fill and the final database 45 s, stream-out 12 s.

Whole sign-off run
------------------

``signoff run signoff/kathakali_eqt.toml -D build=r11 -j 8 --record`` on that database (about
41 minutes; DRC 2,437 s)::

   SIGNOFF FAIL kathakali_eqt (not signed off): 20 passed; failed: rtl, crossings, routing,
   drc, lvs; open: antenna, slack, clocks, electrical

rtl, routing, drc and lvs failed only on their pending rows of run 08, which found nothing under
them and are removed. crossings failed on two causes: the read-side Gray pointer was unlisted
once the write and read pointers shared one ``[[crossing]]`` entry (split in two; ``--only
crossings`` on the same database then passes every synchroniser item), and
``u_reset_ts.stage1_reg`` ended a clk_ts run of a scan chain, so it fed the lockup latch
``scan_lockup_7_4`` besides its second stage. The stitching now ends every run on a flop that
may end a chain (401fa27); a trial stitching puts ``u_reset_ts/stage2_reg`` before that latch,
and the sign-off check of it waits for the next whole run.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 08
     - Run 11
   * - setup at ss, func
     - -2.908 ns, 555 endpoints
     - -2.265 ns, 317 of 23,226 (lane 1 multiplier)
   * - setup at ss, shift
     - passed
     - -0.493 ns, 43 (rst_core_n into u_ahb/u_status with the synchronizer bypassed)
   * - hold at ss, tt, ff
     - -0.653, -0.489, -0.296 ns, up to 69 endpoints
     - -0.630, -0.426, -0.248 ns, 1 or 2 endpoints (coef_bank1 read-register scan path)
   * - global route overflow
     - 650
     - 71
   * - routing markers, DRC, LVS
     - 39 markers and 8 shorts; 1 m5.2; 1 short
     - none; none; clean
   * - rtl check
     - 81 registers differ
     - passes
   * - antenna nets
     - 776
     - 1,251 (no diode rounds in either)
   * - clock-pin slew at tt
     - 1,653 ps on 2,178 pins
     - 1,413 ps on 2,185 of 11,331 pins (coef_bank1 read registers)
   * - port skew clk_core at ss
     - 0.956 ns
     - 0.924 ns (5 of 418 port registers)
   * - pin slew over 0.5 ns at ss
     - 7,677 pins, worst 7.72 ns
     - 4,504 pins, worst 5.39 ns (scan enables of coef_bank3's read registers)
   * - static IR drop (estimate)
     - 0.64% VPWR, 0.61% VGND at 162 mW
     - 0.59% VPWR, 0.51% VGND at 171 mW
   * - synthesized cells
     - 86,878
     - 81,019

The project's own checks on the same database (``make own_checks``): scan flush and the
four-state reset check pass; the hold-buffer share is 0.28% at final (163 cells added by the
tree, 104 by shift-mode hold, 1 at global route); the clock report fails with clk_core's latest
register at 3.556 ns and clk_fab's at 3.753 ns at ss (limit 3.5) and skew of 0.940 and
1.026 ns; the hold report (OpenRCX parasitics) fails on one or two clk_fab endpoints, worst
-0.282 ns at ss.

The read registers of the coefficient banks and report SRAMs sit in the south edge channel,
where the routed clock leaves and scan-enable leaves to them are slow (1.4 ns clock slew at tt,
5.4 ns scan-enable slew at ss), and the overflow is there too. That channel, lane 0's pin gap,
the multiplier spread at density 0.33 and the burst map input are the next pass's work.

A copy of the global-routed database was routed again with the default three antenna rounds
while the sign-off ran (build folder ``r11d``, 2,893 s with the rounds). The router's own check
found 1,251, then 107, 25 and 13 nets over the ratio, each round ending with no routing
violation. Its ECO rounds were still running when this record was written, and it had no
sign-off run.
