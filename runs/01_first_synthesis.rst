First synthesis and the planned size
====================================

The first synthesis of the whole RTL (the tree committed as 252bb9f) with ``flow/synth.tcl``
gave 85,535 cells including the nine SRAMs, 2.87 mm2 of which 0.59 mm2 is standard cells, and
about 11,200 flip-flops. Yosys's summary::

   85535 2.87E+06 kathakali_eqt
   Chip area for top module '\kathakali_eqt': 2869569.543600
     of which used for sequential elements: 225491.264000 (7.86%)

The count is more than twice the plan's estimate of 38,000 as placed, although the cell area is
close to the plan's 0.55 mm2. Two causes were found by reading the unit reports:

- The ABC script maps for the least delay. ``flow/abc_delay.script`` passes no delay target to
  ``map``, so every path is built as a tree of small NAND gates. The FIFO's 16-to-1 read mux alone
  is 3,260 cells this way against 424 with plain mapping.
- The units hold more than the plan counted: the estimator's twenty exact 8-bit products and
  squares a cycle (13,800 cells against 2,500), and 1,600 flip-flops of per-burst sums in the
  report unit.

LANES is 2, the smallest legal value, so the size cannot be brought down by the lane count. The
count stays under the lock's ceiling for the synthesized netlist (1.5 times 76,000).

A trial on the tree of 4d3ce28 gave the map step a delay target (``map -B 0.9 -D 12207`` and the
same target for sizing), with no other change::

   70832  2.8E+06 kathakali_eqt

That is 15,000 cells fewer and 2.5% less area. It has not been placed yet, so its timing is
unknown; the next placement run decides whether the flow takes it.
