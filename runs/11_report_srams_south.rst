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

(The figures of the routed pass are added when it ends.)
