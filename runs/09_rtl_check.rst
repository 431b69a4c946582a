RTL comparison of the map loader's buffer
=========================================

The whole sign-off run of ``08_routed_pass.rst`` failed the ``rtl`` check on 81 registers,
although ``equiv`` and ``gatesim`` passed on the same netlist::

   fail registers: 81 of 11222 registers' next states differ from the RTL:
   u_map_loader.buffer_address[1][0], u_map_loader.buffer_address[1][1], ... and 76 more
   error macros: 9 of 525 macro inputs are undecided, with differences elsewhere:
   u_map_ram.u_ram/addr0[0], ... and 4 more
   note: 1 registers of the RTL have no partner: u_report.record_address[0]
   note: 40 registers of the final netlist have no partner:
   u_map_loader.buffer_address[0][10]_reg, ... and 35 more

In ``points.txt`` the 81 are 40 registers that differ (``buffer_address[1][0..7]`` and
``buffer_data[1][0..31]``), 40 unmatched ones (``map_write_address`` and ``map_write_data``, the
head word) in the map loader, and ``u_report.report_address[0]``.

Cause in the map loader
-----------------------

The registers were not merged, and none has a different function. The netlist holds the four
buffer words under other names. Inside ``synth``, ``memory_share`` joined the read and write
ports at neighbouring addresses into wide ports, and ``opt_mem_widen`` then doubled the word
width (``synth.log``)::

   Widening base width of memory buffer_data in module map_loader$kathakali_eqt.u_map_loader by factor 2.
   Widening base width of memory buffer_address in module map_loader$kathakali_eqt.u_map_loader by factor 2.

``memory_map`` named each double word after its even index, so after ``splitnets`` and
``rename -wire -suffix _reg`` the netlist had the following registers:

.. list-table::
   :header-rows: 1

   * - RTL word
     - Netlist registers
   * - ``buffer_address[0]`` (head)
     - ``map_write_address[0..7]_reg``
   * - ``buffer_address[1]``
     - ``buffer_address[0][8..15]_reg``
   * - ``buffer_address[2]``
     - ``buffer_address[1][0..7]_reg``
   * - ``buffer_address[3]``
     - ``buffer_address[1][8..15]_reg``

The data words follow the same pattern with 32 bits. The check reads the RTL as four 8-bit
words. It paired the netlist's ``buffer_address[1][0..7]`` (word 2) with the RTL's word 1, so
these failed. Word 1 in the netlist then had no partner, and the head word, whose next state
reads word 1 on a pop, was left unmatched. The nine map RAM inputs come from these registers.

To confirm this, ``rtl/map_loader.v`` was synthesized alone with the steps of
``flow/synth.tcl`` (the same options, ABC script and register rename). This gave exactly these
names. The unit netlist was then compared with the RTL in a sequential miter of all outputs,
proved with ABC's ``dprove``. Both designs start with every flop at 0 and reset low in the
first cycle, scan_en is 0, and the clock gates are held open on both sides. The miter was
proved equivalent for the netlist of the old flow and for that of the fixed one. A copy of the
netlist with the D inputs of ``buffer_data[2][5]`` and ``[6]`` swapped was caught in frame 7.
With the clock gates modelled as latches, the proof stayed undecided and was stopped, so the
enables of the gated registers rest on the sign-off check alone.

Cause in the report unit
------------------------

``record_address <= {record_slot, 1'b1}`` has no reset, so bit 0 is X until the first record and
1 afterwards. ``opt_dff`` tied it to 1. The RTL's ``report_address[0]`` reads this register in
the second cycle of a record, and the netlist's reads the constant. The check found an RTL
register with no partner and failed the bit. In operation the two are equal, because the
second cycle always follows a load.

Fix
---

``flow/synth.tcl`` maps register arrays to flops with ``memory_collect`` and ``memory_map``
before ``synth``, so no words are joined.

The report unit's constant bit was first kept by an initial 0 on ``record_address[0]`` in
synthesis, and the ``Both changes`` column below was measured that way. That kept a flop only so
that the check would find its partner, so it was replaced by an RTL change: the register holds
the 7-bit slot of the second word, and the constant 1 is appended where the address is loaded
(``record_second_slot`` in ``rtl/report_unit.v``). RTL and netlist then have the same registers,
and the netlist loses the flop that the initial value kept. The rtl check on the netlist of the
RTL change is part of the next whole sign-off run and is not in the table.

To repeat the check, you build the netlist and floorplan into a build folder of your own, copy
``floorplan.odb`` to ``final.odb`` there, and run
``signoff run signoff/kathakali_eqt.toml --only rtl -D build=NAME --out build/NAME_rtl``.

.. list-table::
   :header-rows: 1

   * - Item of the rtl check
     - Run 08 (final netlist)
     - Arrays mapped first
     - Both changes
   * - registers
     - fail: 81 of 11,222 differ
     - fail: 1 (``report_address[0]``)
     - pass: 10,593 of 11,223 proved
   * - macros
     - error: 9 of 525 undecided
     - error: 6 undecided
     - pass: 521 of 525 proved
   * - random runs
     - not reported
     - not reported
     - pass: 0 differences in 64 runs of 20,000 cycles
   * - ports, outputs, clocks, resets
     - pass
     - pass
     - pass
   * - time
     - 824 s, 14 jobs
     - 361 s, 3 jobs
     - 412 s, 3 jobs

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Before
     - After
   * - Cell area with macros
     - 2,879,832 um2
     - 2,878,402 um2
   * - Cells
     - 86,878
     - 86,674
   * - Flops
     - 11,253
     - 11,254
   * - Map loader
     - 21,004 um2
     - 20,271 um2

The cordic, classifier, report unit, lane 0 and lane 1 multiplier also moved by less than 1%
each, which is ABC's response to a reordered input. Their functions are covered by the same
check.

What was not run
----------------

The check compared the synthesized netlist in the floorplan database, before scan and layout,
and not a final netlist. The 630 registers and 4 map RAM inputs that stay undecided rest on the
random runs. Before the change 622 were undecided, mostly the same ones. ``equiv``, ``gatesim``, timing and the rest of the flow were not run on the new
netlist. The run also failed the pending row ``kathakali_eqt:rtl``, because nothing fails under
it any more.
