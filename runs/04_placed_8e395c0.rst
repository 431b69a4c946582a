Placed design on the designed floorplan
=======================================

``make place`` on a clean checkout of 8e395c0 (eight threads), the first placement of the full
design from committed files alone. It repeats the development run of 7d98257 exactly, which has
the same RTL, so the flow is deterministic at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
   * - synthesis
     - 80
   * - floorplan, grid, scan swap
     - 23
   * - global placement and scan stitching
     - 2,975
   * - detailed placement, repair and timing report
     - 226

The timing report (slow corner, ideal clocks, 5% derate and 10% on the SRAMs)::

   clock          wns_ns       tns_ns    failing
   clk_core        0.099        0.000          0
   clk_smp         3.932        0.000          0
   clk_fab         0.004        0.000          0
   clk_ts         44.826        0.000          0

   Startpoint: u_lane1/read_now_bank_reg
   Endpoint: u_ingress/fifo_entry[68]_reg
                                        0.099   slack (MET)

The worst clk_core path runs from a lane's bank-read plan through the classifier's issue
decision into the FIFO's head register. The worst clk_fab path is the clk_core to clk_fab
collision compare of the AHB slave. Both meet, with little to spare for the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (with the nine SRAMs)
     - 85,902
   * - placed cells, taps aside
     - 98,557 (11,215 scan flip-flops, 5 lockup latches)
   * - taps
     - 57,952
   * - die
     - 5717.34 x 1142.40 um (5.0:1)
   * - utilization at the floorplan
     - 45.04% (596,128 um2 of cells, 2,279,368 um2 of SRAMs)
   * - utilization after placement
     - 49%
   * - scan chains
     - 8, of 1,401 or 1,402 flip-flops

The picture (``runs/place.png``) shows the cells gathered over the coefficient banks and north of
them, between the two macro rows, with the corners south-west and south-east of the banks almost
empty. Global placement at a target density of 0.55 packs the logic toward its nets, and the
macros leave no reason to spread it. The next run should read the congestion map at global
route before this packing is changed.

Not yet judged: the clock tree, hold, routing and everything after. Global placement is most of
the run time, almost all of it in the repair inside timing-driven placement, and with the CI's
other steps it makes CI take over an hour against its aim of 20 minutes.
