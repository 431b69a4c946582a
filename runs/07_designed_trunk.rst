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

Antenna repair at global route
------------------------------

With repairs on placement parasitics, the slew and capacitance repair took
seconds (114 slew and 6 capacitance misses, 104 cells resized and 72 buffers
added). The antenna repair then found 1,645 violations, inserted 1,205
jumpers on 1,066 nets, found 797 violations and inserted 2,278 diodes::

   [INFO GRT-0012] Found 1645 antenna violations.
   [INFO GRT-0302] Inserted 1205 jumpers for 1066 nets.
   [INFO GRT-0012] Found 797 antenna violations.
   [INFO GRT-0015] Inserted 2278 diodes.

It then stayed in the global router's maze routing of the changed nets
(``repairAntennas`` calling ``updateDirtyRoutes`` and
``FastRouteCore::mazeRouteMSMD``, three stack samples) for over an hour
without a message. Run 06 stopped at the same place. The OpenROAD issue
tracker reports the same stack, with repair_antennas stuck in its routing
update, in issue 5668. The detailed-route stage repairs antennas again after
routing, so one way on is to leave the repair at global route out until the
overflow is gone; the record below shows the global-route timing of a copy
of the stage without it.

Global-route timing without the antenna repair
----------------------------------------------

A copy of the stage without ``repair_antennas``, run at 4 threads on the same
``shift_hold.odb``, routed in 27 minutes (85 overflowed edges), repaired on
placement parasitics, and gave on global-route parasitics:

.. table:: Global route, repairs on placement parasitics, no antenna repair

   ========  ==================================  ===================================
   clock     setup WNS / TNS (ns), endpoints     hold WNS / TNS (ns), endpoints
   ========  ==================================  ===================================
   clk_core  -2.290 / -12.001, 39                -0.285 / -31.316, 272
   clk_smp   +3.087                              +0.105
   clk_fab   -1.411 / -12.395, 10                +0.038
   clk_ts    +40.156                             +0.196
   ========  ==================================  ===================================

Three causes show in the worst paths:

- a nor2_4 in lane 0's output buffer drives 0.522 pF with a 5 ns slew on the
  enable of a clock gate, a net whose global route is far longer than its
  placement estimate, which the repair on placement parasitics did not see;
- clock gates hang on trunk taps and their clock pins arrive at 2.27 ns
  against 3.04 ns for the registers, so every gating check from a register
  or a port loses about 0.8 ns to the trunk itself;
- the FIFO head through the classifier into ``u_ahb/sram_csb1`` misses by
  0.624 ns, as in run 06.

Register and SRAM clock-pin arrivals on the same global-route parasitics,
read by a scratch script (not one of the project's checks), at ss:

.. table:: Clock arrival at ss on global-route parasitics (ns)

   ========  ======  =====  =====  ======
   clock     max     mean   min    spread
   ========  ======  =====  =====  ======
   clk_core  3.954   3.506  2.567  1.386
   clk_fab   3.861   3.287  2.567  1.294
   clk_smp   2.452   2.380  2.254  0.198
   clk_ts    0.822   0.817  0.809  0.013
   ========  ======  =====  =====  ======

The pin counts include the 18 SRAM clock pins, which the table's minimum and
spread may come from; registers and SRAM pins were not separated. A second
scratch route of the same database, with clock nets kept to met3 to met5
(``set_routing_layers -clock met3-met5``, 20 congestion iterations, no
repair), gave clk_core 3.570 / 3.301 / 2.476 ns (spread 1.095) and clk_fab
3.822 / 3.277 / 2.476 ns (spread 1.347): the upper layers take 0.38 ns off
the latest clk_core pin, but not the spread.

The trunks lose about 0.7 ns of insertion and their skew target on routed
wires. Their hops are 700 um long, and the global router, which applies the
clock layer range only to clock nets that drive no register, put the outer
hops mostly on met1 in an earlier scratch route. The hops need an upper
layer (a non-default rule or a routing-layer range of their own) before the
trunks hold at route. The 272 clk_core hold endpoints, which likely follow
from the same spread, were not traced. These figures are from a
trial, not from a flow stage, and the stage's repairs are still to be chosen
from them.
