Placement missed clk_core in the estimator
==========================================

The first placement of the whole design (the RTL between commits 252bb9f and 8af03ba, flow as
committed later in 8e395c0) met clk_smp, clk_fab and clk_ts at the slow corner but missed clk_core
by 1.36 ns on 22 endpoints, against the milestone's bound of -0.61 ns::

   clock          wns_ns       tns_ns    failing
   clk_core       -1.355      -21.815         22
   clk_smp         3.778        0.000          0
   clk_fab         0.047        0.000          0
   clk_ts         44.921        0.000          0

   Startpoint: u_classifier/event_burst_valid_reg
   Endpoint: u_estimator/slope_imag[17]_reg
   ...
                                    12.716   data arrival time
                                    11.361   data required time
                                    -1.355   slack (VIOLATED)

Every failing path ran from the classifier's burst event through the estimator's select, an
adjacent-subcarrier product and the 24-bit slope sum in one stage, about 55 gate levels. Each
module is mapped alone, so the accumulators and squares had drifted out to the same depth.

The fix registers the selected operands and the products before the sums (commit 36e11ad), which
delays the close records by one cycle inside the report unit's frame-end wait. The bench's eleven
runs were unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core WNS (ns)
     - clk_fab WNS (ns)
   * - before, RTL between 252bb9f and 8af03ba
     - -1.355
     - 0.047
   * - after, RTL of 7d98257
     - 0.099
     - 0.004
