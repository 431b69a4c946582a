Integration notes
=================

Kathakali-EQT is delivered as a hard block, ``kathakali_eqt``, of 5721.48 x 1145.12 um on
sky130hd. It is placed between the channel's FFT, which you connect along its north edge, and
the demapper along its south edge. The MAP processor, the AHB-Lite fabric and the scan tester
connect on the west edge, the timing system on the east edge. The block uses every routing
layer from met1 to met5, so you route nothing across it. It has one supply pair, VPWR and
VGND, which you feed at the ends of its met4 and met5 straps.

Figures on this page come from the routed database of release 1.3, run 27
(``runs/27_release_1_3.rst``), which is signed off (see `What is open`_). Figures that rest on
the SRAMs' typical-only timing or power are marked as estimates.

Changes in release 1.3
----------------------

Release 1.3 is a new layout from the RTL, with the outline, pins, supply grid and port budgets
of release 1.1. Its registers differ from release 1.1 as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1
     - Release 1.3
   * - 0x04 CONTROL
     - REPORT_THRESHOLD 0 closed the half being filled at every frame start, even when empty
     - REPORT_THRESHOLD 0 acts as 1
   * - 0x14 PILOT_AMPLITUDE
     - bits 15:0 stored, bit 15 taken as a sign by the pilot decision
     - bits 14:0, bit 15 reads 0 and is ignored
   * - 0x1C IRQ_STATUS
     - 0 FREEZE, 1 REPORT_READY
     - bit 2 ERROR added, read-only, high while any of STATUS bits 3:0 is set
   * - 0x20 IRQ_ENABLE
     - bits 1:0
     - bit 2 added, enables ERROR into ahb_irq

ERROR has no state of its own, and you clear it by clearing the STATUS bits with a W1C write to
STATUS. A driver written for release 1.1 that writes all ones to IRQ_ENABLE now enables ERROR
too, and a W1C write of all ones to IRQ_STATUS does not lower ahb_irq while a STATUS error stays
set. :doc:`interface` gives the timing, the resets and the meeting cases. Release 1.2, a
functional ECO of release 1.1's layout with the error interrupt alone, is superseded.

Hand-off views
--------------

``make handoff`` builds the views into ``build/kathakali_eqt/handoff/`` from the final
database, and ``make handoff_check`` reads them back (see `Checking the views`_).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Built from
   * - ``kathakali_eqt.gds``
     - layout, top cell ``kathakali_eqt``, with the kit's cell and SRAM layouts
     - ``final.gds`` of ``flow/stream.py``
   * - ``kathakali_eqt.lef``
     - abstract: size, signal pins, supply pins on met4 and met5, obstructions on li1 to met5
     - ``write_abstract_lef -bloat_occupied_layers`` on ``final.odb``, with the clock pins
       marked ``USE CLOCK`` and gate and diffusion areas added to each signal pin
   * - ``kathakali_eqt.v``, ``kathakali_eqt_power.v``
     - final netlist without and with supply pins
     - ``flow/finish.tcl``
   * - ``kathakali_eqt_max.spef``, ``_nom.spef``, ``_min.spef``
     - parasitics of the routed wires at the maximum, nominal and minimum RC corner
     - OpenRCX with the kit's ``rules.openrcx.sky130A.{max,nom,min}.calibre`` and the kit's
       contact resistances
   * - ``kathakali_eqt_func.sdc``, ``kathakali_eqt_shift.sdc``
     - the constraints of each mode, resolved, sourcing no other file
     - ``write_sdc`` after reading ``constraints/kathakali_eqt_MODE.sdc`` on the routed
       block with the tree built, at ss, tt and ff together
   * - ``kathakali_eqt_MODE_CORNER.lib``
     - timing model for func and shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``write_timing_model``, one corner for each OpenROAD session, on the SPEF of that
       corner's RC corner (max at ss, nom at tt, min at ff)

Pair the SPEF with the corner as the models do: ``_max`` with ss, ``_nom`` with tt and
``_min`` with ff. The resolved SDCs name the routed block's registers as the reference pins of
their port delays, so read them with the final netlist. With the timing model, the port
budgets below are what your own constraints must give the block.

Pins
----

Pins are rectangles at the die edge, 1 um deep, on the track centres of their layer, and each
bus is in bit order, lowest bit first (west to east, or south to north). Positions are the pin
centres in block coordinates, from the placed database of run 08.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Pitch (um)
   * - fft_i[15:0], fft_valid, clk_smp, rst_smp_n, fft_index[10:0], fft_q[15:0], in that order
     - north
     - met2
     - x = 2829.69 to 2891.79
     - 1.38
   * - lane 0: dm_valid[0], dm_data[47:0], dm_ready[0]
     - south
     - met2
     - x = 2005.83 to 2073.45
     - 1.38
   * - lane 1: dm_valid[1], dm_data[95:48], dm_ready[1]
     - south
     - met2
     - x = 3648.03 to 3715.65
     - 1.38
   * - rst_core_n, clk_core, clk_fab, rst_fab_n
     - south
     - met2
     - x = 2852.23, 2857.75, 2863.27, 2868.79
     - 5.52
   * - scan_in[n] and scan_out[n] in pairs, then scan_en, test_mode
     - west
     - met3
     - y = 224.74 to 259.42
     - 2.04
   * - ahb_hsel, ahb_hwrite, ahb_hready, ahb_htrans, ahb_hsize, ahb_haddr, ahb_hwdata,
       ahb_hreadyout, ahb_hresp, ahb_irq, ahb_hrdata
     - west
     - met3
     - y = 261.46 to 445.06
     - 2.04
   * - map_ready, map_valid, map_data[31:0]
     - west
     - met3
     - y = 447.10 to 514.42
     - 2.04
   * - rst_ts_n, clk_ts, ts_sync
     - east
     - met3
     - y = 564.74, 572.90, 580.38
     - about 8

The west-edge pins sit below the burst map SRAM, and each scan chain's input and output lie
next to each other. ``kathakali_eqt.lef`` gives every pin's exact rectangle. Each signal pin
there carries the gate area of the cells that it drives inside the block, or the diffusion
area of the cell that drives it, so your router can protect the chip net from antenna faults.
The block's own metal on the net is not counted.

Supply
------

The grid has met1 rails along the rows, met4 straps of 1.6 um running north to south and met5
straps of 1.6 um running east to west. The straps of each net repeat every 55.2 um on met4 and
every 54.4 um on met5, VPWR and VGND alternating. Every strap reaches the die edge, where its
end is a supply pin in the abstract: the met4 straps end on the north and south edges and the
met5 straps on the west and east edges. Join them there with straps of your own on the same
layers, because no layer above met5 is left to reach the block from above.

.. list-table::
   :header-rows: 1

   * - Net
     - met4 ends, north and south
     - met5 ends, west and east
   * - VPWR
     - 103 and 103
     - 20 and 20
   * - VGND
     - 104 and 104
     - 21 and 21

In the sign-off run of run 27 the block drew 173.0 mW at tt in the bench's sustained
workload, so each rail carries about 96 mA at 1.8 V (estimate: the nine SRAMs' power comes from
their typical Liberty). Fed at every strap end, the static drop inside the block was 10.5 mV
(0.58%) on VPWR and 9.1 mV (0.51%) on VGND. The drops of the two levels add, so the chip's own grid may use the rest of the 3%
limit, about 2.42% (43 mV) on each rail, up to the block's strap ends. If you feed only some of the strap
ends, the block's own drop grows, and you must run the drop analysis of the block again with
your feed points.

Clocks
------

Every clock enters on its own pin and is buffered inside. clk_core and clk_fab run on designed
trunks from the south centre, and clk_smp and clk_ts on trees from their own pins. Insertion
delay below is the latency from the clock pin to the register clock pins, with the
constraints' clkbuf_8 driving the pin, on each corner's RC corner (max at ss, nom at tt, min
at ff; ``scripts/clock_report.tcl`` on run 27).

.. list-table:: Insertion delay, latest / mean / earliest register (ns)
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core
     - 3.010 / 2.756 / 2.553
     - 1.722 / 1.569 / 1.462
     - 1.169 / 1.060 / 0.983
   * - clk_fab
     - 3.007 / 2.777 / 2.535
     - 1.703 / 1.589 / 1.450
     - 1.149 / 1.069 / 0.977
   * - clk_smp
     - 2.463 / 2.372 / 2.079
     - 1.373 / 1.322 / 1.170
     - 0.901 / 0.870 / 0.779
   * - clk_ts
     - 2.638 / 2.452 / 2.439
     - 1.465 / 1.350 / 1.343
     - 0.985 / 0.904 / 0.899

The timing models carry the same trees as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on each clock pin. Those count to every clock sink, SRAM clock pins included, with an
ideal edge at the pin and the RC corner of the model, so they differ slightly from the table.

clk_fab must come from the same root as clk_core, divided by two, with its rising edges on
every other rising edge of clk_core. The block times every path between the two clocks in
both directions and allows 0.3 ns between their edges at its pins on top of its own
uncertainty. You must therefore deliver the two clocks so that each clk_fab rising edge reaches
its pin within 0.3 ns of the clk_core rising edge that it coincides with, at every corner. The
block's own trees are balanced to that point: at ss the mean register arrival was 2.756 ns on
clk_core and 2.777 ns on clk_fab in run 27. Balance your two branches to the pins, not to the
registers. clk_smp and clk_ts are asynchronous to both, and their phase at the pins is free.

Port budgets
------------

The block was signed off with the budgets below. A budget is the time that your logic may use,
counted from the mean arrival of the clock at the block's registers. Minimum delays are 0 ns,
which means that an input may change right at that mean clock edge. Inputs are driven by
sky130_fd_sc_hd__buf_4 and clock pins by sky130_fd_sc_hd__clkbuf_8.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Load
   * - fft_valid, fft_i, fft_q, fft_index
     - clk_smp
     - 3.9
     -
     -
   * - dm_valid, dm_data, dm_ready
     - clk_core
     - 4.9
     - 4.9
     - 10 fF
   * - map_valid, map_data, map_ready
     - clk_core
     - 6.1
     - 6.1
     - 20 fF
   * - ahb_* inputs and outputs
     - clk_fab
     - 11.0
     - 11.0
     - 20 fF
   * - ts_sync
     - clk_ts
     - 45
     -
     -
   * - every data port in shift
     - clk_scan
     - 16
     - 16
     - 20 fF

The resets have no budget. They are asynchronous, and the block bounds their delay to its reset
synchronizers by 9.765625 ns. In the timing models each reset shows as a setup arc to its own
clock, which is the bound to the first synchronizer stage and not a budget. :doc:`constraints`
gives the reasons for every exception.

Resets
------

Each clock has its own active-low reset. rst_core_n and rst_fab_n are sampled on their own
clocks, so keep every clock running while any reset is low; they act from the third rising edge
of their clock after the pin falls. rst_smp_n and rst_ts_n act as soon as the pin falls. While a
domain is in reset, none of its ports accepts a transfer. :doc:`interface` gives, for each reset,
the edges at which it acts, what it clears and what survives it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - rst_core_n
     - 6 clk_core cycles (73.2 ns)
   * - rst_smp_n
     - 5 clk_smp cycles (48.8 ns)
   * - rst_fab_n
     - 4 clk_fab cycles (97.7 ns)
   * - rst_ts_n
     - 4 clk_ts cycles (390.6 ns)

The lengths count cycles of a running clock. You may apply the resets together, in any order and
from any state. After rst_ts_n, send ts_sync at the fourth clk_ts edge after the release or
later: the timestamp stays invalid, and no map becomes current, until it arrives.

Test mode
---------

The block has eight scan chains through all 11,326 flip-flops. A chain starts at scan_in[n]
and ends at scan_out[n], both on the west edge, and its first and last flops lie near that edge.
scan_out is the chain's last flop gated by test_mode, so it is low in functional mode.

.. list-table:: Scan chains (run 27, ``build/kathakali_eqt/scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Clock trees
     - Lockup latches
   * - 0 to 5
     - 1416 each
     - clk_core
     - none
   * - 6
     - 1415
     - clk_core, clk_smp, clk_fab
     - 2
   * - 7
     - 1415
     - clk_core, clk_smp, clk_ts, clk_fab
     - 3

Each lockup latch (sky130_fd_sc_hd__dlxtn_1) follows the last flop of a clock tree where its
chain passes to the next tree, so that a shift edge that reaches the next tree early does not
take two bits at once.

In shift, one tester clock, clk_scan, drives all four clock pins at up to 25 MHz (40 ns). The
shift constraints give the four pins one ideal edge, and the block's trees, whose mean
insertions lie between 2.372 and 2.777 ns at ss, were repaired for hold against that edge. Any
skew that you add between the four pins comes out of the shift hold margin, so drive them from
one point of your test clock tree with the branches to the pins balanced. To shift:

1. With the clocks stopped, set test_mode to 1. The reset synchronizers are then bypassed and
   the resets reach every register directly, so hold all four resets high.
2. Set scan_en to 1, and give 1416 clk_scan cycles to load and unload every chain.
3. After the test, stop the clocks, set scan_en and test_mode to 0, and apply all four resets.

test_mode and scan_en are static in each mode: the constraints hold them by case analysis and
time them against no clock, so change them only while the clocks are stopped. Only shift is
timed; capture cycles are not constrained in these views. In run 27 the eight chains were
flushed on the routed netlist in simulation (``scripts/scan_flush.sh``) with no wrong or
unknown bit, setup in shift passed at ss (+0.250 ns) and hold in shift at ff (+0.085 ns).

Timing models
-------------

Each model holds, for every data input, a setup and a hold constraint to its clock pin, and for
every output a clock-to-output delay table over load, all counted from an ideal edge at the
clock pin. They were written from the resolved constraints of their mode without port drivers,
loads, budgets or on-chip derates, so give your own derates and uncertainty in the chip's
constraints. In func the case analysis of test_mode, scan_en and scan_in leaves the scan ports
without arcs. In shift every data port is timed against clk_scan.

``make handoff_check`` sets the ss models against the flat routed block, in OpenSTA, with each
interface port given a delay of 0 ns against its clock and no derate, driver or load: the
setup slack of every input port, and the slack of every output, on the model and on the final
netlist with the max-RC SPEF. It holds the two to 10 ps, a fifth of the hold uncertainty. In
run 25 they agreed within 0.3 ps on the port checks of func and on those of shift but one, a
hold at ``scan_out[1]`` that differs by 2.1 ps and is compared but not judged. Each resolved
SDC gave the worst setup and hold slack of the constraints in ``constraints/`` (+0.0013 and
+0.3728 ns in func, +0.4716 and +0.3937 ns in shift, at ss).
Arcs through the SRAMs rest on their typical Liberty and are estimates at every corner.

Checking the views
------------------

``make handoff_check`` (``scripts/handoff_check.tcl``) reads each view back as you would:

- OpenROAD reads the abstract, places the block in a chip with a 40 um margin, joins its
  supplies and routes two chip pins to fft_i[0] and dm_data[0];
- KLayout reads the GDS, whose only top cell is ``kathakali_eqt`` and whose extent equals the
  LEF size;
- OpenSTA reads each of the six models alone, with the LEF's signal pins as ports, and compares
  the ss models with the flat block as above;
- OpenSTA reads each resolved SDC with the final netlist and no other file, and gives the same
  worst setup and hold slack as the constraints in ``constraints/``.

The check fails on a missing view, an unreadable or truncated file, a difference above the
tolerance, or a session that stops.

What is open
------------

Nothing is open at sign-off. Release 1.3's sign-off run passed every check at ss, tt and ff in func and shift, with every own check (``runs/27_release_1_3.rst``). Points to know:

- setup at ss in func holds by 61 ps on the worst path, a map_data input against its 6.1 ns
  budget, and by 115 ps on the timestamp bus to the classifier's stamp compare; any derate or
  uncertainty that you add beyond the block's constraints comes out of it;
- every timing and power figure through the SRAMs rests on their typical-only Liberty and is
  an estimate at ss and ff;
- the model figures of `Timing models`_ hold for the constraints in ``constraints/``; budgets
  other than those of `Port budgets`_ need the block timed again.
