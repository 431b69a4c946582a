Run 10: netlist mapping, repair run time and placement density
===============================================================

Run 08 placed 100,000 cells against the plan's 38,000, spent 42 minutes in the repair of
detailed placement and one to two hours in timing-weighted global placement, and its global
route overflowed on 650 edges between report_ram1 and the coefficient banks. This run looked for
the cause of each at synthesis and placement, with the RTL of commits 3a27f57 to 0b95567 (the
AHB compare change and the clocked resets arrived during the run; each trial names its netlist).

Mapping
-------

``flow/abc_delay.script`` gave ABC's ``map`` no delay target, so it mapped every path for the
least delay with small gates. Four other scripts were synthesized and placed. Placed timing is
at ss with ideal clocks, on placement parasitics, after the repair of detailed placement.

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cells
     - Cell area (um2)
     - Placed without timing weights
     - Placed with timing weights (density 0.55)
   * - ``map -B 0.9``, no target (runs/08)
     - 86,878
     - 600,463
     - -2.504 ns, 417 endpoints
     - +0.052 ns (runs/06)
   * - ``&nf``, best delay, area recovery
     - 52,833
     - 513,534
     - -8.107 ns, 2,016 endpoints
     - not run
   * - ``map -B 0.9 -D 12207``
     - 71,210
     - 527,688
     - -5.289 ns, 1,302 endpoints
     - -2.328 ns, 444 endpoints
   * - ``map -B 0.9 -D 10000``
     - 79,010
     - 555,239
     - -4.633 ns
     - not run
   * - ``map -B 0.9 -D 8000``
     - 80,734
     - 560,457
     - -4.470 ns, 577 endpoints
     - -0.715 ns, 299 endpoints

``&nf`` built the lane multipliers' carry as a ripple of 16 ``maj3`` cells, about 1 ns each at
ss, so the worst path ran 19.5 ns::

   u_lane1/u_multiplier/first_low[0]_reg/CLK ... _5301_ .. _5436_ (sky130_fd_sc_hd__maj3_1) ...
   u_lane1/u_multiplier/round_q[32]_reg/D   19.469 arrival   -8.107 slack

ABC's own estimate for that module was 16.1 ns; its delay model does not see the loaded chain.
With ``map`` and a target, the worst paths are wires between units, not logic: with the full
period as target, the synchronized timestamp into the classifier's stamp compare (22 buffers);
with 8,000 ps, the burst map port into the map loader. The flow takes ``map -D 8000``
(``flow/abc_area.script``, two thirds of the period, leaving the rest for wires). Yosys puts the
target in place of ``{D}`` only in an inline script, so ``flow/synth.tcl`` passes the file's
lines inline. On the RTL of 0b95567 the netlist has 80,990 cells and 559,835 um2; each unit's
count is in ``doc/plan.rst``.

Repair run time
---------------

A stack sample of the stalled repair showed every ``repairNet`` re-estimating a Steiner tree of
thousands of pins::

   pdr::primDijkstra < stt::SteinerTreeBuilder::makeSteinerTree <
   est::EstimateParasitics::updateParasitics < rsz::RepairDesign::repairNet

The scan swap had put all 11,253 scan enables on one net, and each flop that the repair resized
invalidated that net. The swap now builds a buffer tree of 48 loads a leaf (237 leaves, 5
buffers above them), in name order so that a leaf serves one unit. On the ``&nf`` netlist placed
without timing weights, detailed placement went from more than 15 minutes in its first repair
pass to 293 s in all; timing-weighted global placement of the 8,000 ps netlist took 1,010 s,
against 3,664 and 7,400 s in runs 06 and 07.

Density
-------

At density 0.55 the cells crowd between report_ram1 and the lanes, while the south-west and
south-east stay empty (``runs/place.png``). Standard cells fill 17% of the core outside the
macros, and the placer gives 0.33 as the density that uses half the free area. Probe global
routes (``scripts/congestion_probe.tcl``, flow adjustments, no clock tree):

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflowed edges
     - Worst 100 um tiles
   * - ``&nf`` netlist, 0.55, without timing weights, legalized without repair
     - 1,629
     - (1500, 700) 161, (1900, 0) 140, (1600, 600) 80
   * - 10,000 ps netlist, 0.55, without timing weights
     - no result: the router stopped with ``GRT-0229 Vertical edge usage exceeds the maximum
       allowed. (615, 97) usage=65535 limit=2200``
     -
   * - 10,000 ps netlist, 0.33 with the placer's routability mode, without timing weights
     - 15
     - (2500, 0) 4, (1900, 0) 3, (1600, 500) 3

At 0.33 the placement without timing weights missed by 6.804 ns against 4.633 ns at 0.55, so
density costs wire length, which the timing weights are to win back. The flow takes 0.33 with
routability mode on.

What was not run
----------------

``&nf`` with timing weights, and the 10,000 ps netlist with them, were not placed. Each trial
ran once at its thread count; the placer's result depends on it.
