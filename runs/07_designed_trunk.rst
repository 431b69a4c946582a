Designed clock trunks
=====================

This run takes the placed database of ``runs/06`` again (RTL of ebc0931,
place stamp ``place-4bb64031d5a888cb``, placed timing identical to run 06) and
builds the clock trees of commit 35fe025, at 8 threads. Timing is at
ss_100C_1v60 and ff_n40C_1v95 together inside the flow; the clock figures come
from ``scripts/clock_report.tcl`` on ``cts.odb``, one session per corner and
mode, with placement parasitics.

Trunks
------

The stock tree of run 06 needed eight or more clkbuf_16 stages of about
0.45 ns each to span the 5.7 mm strip, and its leaf padding never converged.
clk_core and clk_fab now have designed trunks (review finding R21). Each rises
from its port at the south centre to the band between the macro rows and runs
east and west as a chain of clkinv_16, one every 700 um. A scratch chain at
the slow corner showed why inverters: a clkinv_16 drove 1,000 um of wire in
0.35 ns, a clkbuf_16 in 0.55 ns. Taps stand every 175 um, one more for each
300 registers of a column, and clock gates get taps of their own. The tree
builder then makes one regional tree under each tap, and pad buffers line
the taps up to the latest register of both trunks::

   cts: clk_core trunk of 4 hops west and 4 east, 42 register taps, 8 gate taps
   cts: clk_fab trunk of 4 hops west and 4 east, 20 register taps, 0 gate taps
   cts: latest register under a tap from 1.478 to 3.297 ns
   cts: tap round 1, 342 pad buffers
   cts: mean arrival clk_core 3.093 ns, clk_fab 3.046 ns

.. table:: Clock tree stage, before (run 06, stock tree) and after

   =====================================  ==========================  ==========================
   figure                                 stock tree                  designed trunks
   =====================================  ==========================  ==========================
   clk_core at ss, max / mean / min (ns)  7.361 / 5.949 / 5.222       3.236 / 3.093 / 2.851
   clk_core skew at ss, tt, ff (ns)       2.140, 1.196, 0.819         0.385, 0.247, 0.204
   clk_fab at ss, max / mean / min (ns)   6.624 / 5.861 / 3.729       3.294 / 3.046 / 2.855
   clk_fab skew at ss, tt, ff (ns)        2.894, 1.606, 1.120         0.439, 0.209, 0.180
   clk_smp, clk_ts at ss, max (ns)        2.41, 0.77                  2.41, 0.77
   setup after repair, clk_core           -1.210 ns, 237 endpoints    -0.009 ns, 1 endpoint
   setup after repair, clk_fab            -1.368 ns, 10 endpoints     +0.044 ns
   hold cells, clock tree stage           1,687                       103
   hold cells, shift hold stage           1,127                       278
   clock buffers and inverters            3,125 cells, 73,105 um2     1,903 cells, 34,903 um2
   stage time                             1,409 s                     644 s
   =====================================  ==========================  ==========================

The stock max, min and skew were read by the same script on a rebuild of run
06's tree from the same placed database, whose stage figures matched run 06's. The SRAM clock pins hang on register leaves as before; the
latest of them arrives at 3.19 ns at ss, a figure that rests on the SRAMs'
typical-only view and is an estimate. The one failing endpoint runs from
``u_timestamp/timestamp_value[1]_reg`` at the east edge to
``u_classifier/stamp[31]_reg`` in the west, a data path across the die.

clk_ts still arrives at 0.77 ns at ss, 2.3 ns before the clk_core mean, so
in shift its port registers lie outside the 1.2 ns port window. The root
padding of review finding R7 is still to be built, and now fits inside the
3.0 ns limit.

Global route
------------

A trial at 4 threads, on the same trees, ended its first global route with
85 overflowed edges (run 06: 119)::

   Total          2655847        686140           25.84%             3 /  2 / 85

The flow's own global route of these trees, at 8 threads, gave the same
figure in 23 minutes.

The repair of slew and capacitance that follows had not finished a pass
after 45 minutes in run 06, nor in the trial. A stack sample showed the
global router inside its congestion loop under every repair
(``FastRouteCore::getOverflow2Dmaze`` below ``updateDirtyRoutes``): with
global-route parasitics, each repair reroutes its nets at once, and with
overflow left each such reroute scans the whole grid. Cutting the congestion
iterations of those reroutes to 3 did not help (still inside the first pass
after 6 minutes, the same stack). The repairs at global route now read
placement parasitics, and the changed nets are routed once at the end of
each step; the ECO repairs again on extracted parasitics.

Channel study
-------------

A study on copies of the same databases, with ``scripts/congestion_probe.tcl``, which routes a
database as ``flow/global_route.tcl`` does, found no overflow on ``place.odb`` (0 after
16 iterations) and 101 edges on run 06's ``shift_hold.odb``. The overflow
comes with the clock tree and the hold cells, in two places:

- the band at x 1500 to 1700 um, where report_ram1 stands over the west
  300 um of coef_bank0 and leaves a 223 um passage that also holds the
  port-0 pins of both macros, through which all traffic between the west end
  and the lanes runs;
- the south channel at x 1800 to 2000 um, where the AHB read-bus nets meet
  lane 0's output buffer, its gated row clocks and dm_valid.

On quick wirelength-only placements (probe at 10 iterations), the current
floorplan gave 507 overflow, a 50% partial blockage in the band 274, that
plus a soft blockage in the south channel 56, and the two report SRAMs moved
into the south row west of coef_bank0 gave 0. A timing-driven trial with the
report SRAMs moved cleared both places, but its timestamp unit, squeezed to
0.39 of its placed size at the east edge, overflowed there (710), and clk_fab
missed by 0.639 ns at placement on the FIFO head to ``u_ahb/sram_csb1``. The
move changes the planned floorplan and needs the review step, so it is not
in the flow. The blockage-only variant was not run through the timing-driven
flow.
