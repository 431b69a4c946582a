Placement, clock trees and routing
==================================

The flow takes the placed block of ``doc/floorplan.rst`` through clock tree
synthesis, global and detailed routing, a timing ECO on the routed database,
fill and stream-out. Each stage is a script in ``flow/`` that opens the
database of the stage before it and saves its own, and ``make`` runs a stage
again only when the text of its inputs or settings changes. Every figure below
is a setting in ``flow/settings.mk``.

.. table:: Stages after placement

   ============  ==========================  =====================  ==========================================
   make target   script                      database               work
   ============  ==========================  =====================  ==========================================
   cts           ``flow/cts.tcl``            ``cts.odb``            four clock trees, balance, repair
   shift_hold    ``flow/shift_hold.tcl``     ``shift_hold.odb``     setup and hold repair in scan shift
   global_route  ``flow/global_route.tcl``   ``global_route.odb``   global routes, repair
   detail_route  ``flow/detail_route.tcl``   ``route.odb``          detailed routes, antenna diodes
   eco           ``flow/eco.tcl``            ``eco.odb``            repair on extracted parasitics
   skew          ``flow/clock_skew.tcl``     ``skew.odb``           pads on the earliest branch of a CTS tree
   final         ``flow/finish.tcl``         ``final.odb``          fill, netlist, DEF, SDC, abstract, picture
   gds           ``flow/stream.py``          ``final.gds``          stream-out with the kit's cell layouts
   ============  ==========================  =====================  ==========================================

``make signoff`` runs every stage from a clean checkout, then the sign-off
command and the project's own checks (see `Sign-off`_).

Synthesis and placement
-----------------------

ABC maps each unit with area recovery under a delay target of 8,000 ps
(``flow/abc_area.script``), which leaves a third of the clk_core period at ss
for wires and for paths between units. Register arrays are mapped to flops
before Yosys's memory passes, so that every RTL word keeps a register of its
own name.

The scan swap builds a tree of buf_4 cells on scan_en, up to 48 scan flops to
a leaf in name order. A single net to all 11,000 scan flops made every flop
resize in the placer's timing repair estimate that net again, and the repair
then took most of an hour. A leaf that holds 32 flops closes where the
register name changes, so that the read registers of an SRAM's two ports,
which stand on opposite sides of the macro, never share a leaf. One shared
leaf was routed round the macro and gave 5.39 ns of slew at ss (``runs/11``). Global placement runs with timing weights and the
placer's routability mode at density 0.33. ``make ci`` places without timing
weights and legalizes without repair (``flow/ci_global_place.tcl``,
``flow/ci_legalize.tcl``), since it judges no slack.

Before legalization each SRAM read register is moved to its data pin's
column, one row outside the macro's halo. Timing weights had pulled them up
to 150 um from the pins, and a dout pin may carry only 27.6 fF (33.15 fF was
extracted in ``runs/11``).

Lane 0's dm_data pins stand in the edge channel below its two coefficient
banks, and timing weights drew about five registers of each of the lane's nine
output rows into that channel, beside the output word registers and 450 to
600 um below the rest of their row in the band above the macros. Each row's
gated clock tree then spanned 600 um upright, with clock-pin slews up to
0.44 ns at tt against 0.15 ns, on most of the 425 pins over that limit in run
16. Lane 1's rows stand in the band alone. ``flow/detail_place.tcl`` lifts
every register named by ``DPL_BAND_REGISTERS`` (both lanes' output rows) that
stands below the top of the south macro row to one row above it (45 registers,
all of lane 0, in ``runs/17``). At the end of the clock tree stage, on
placement parasitics at ss, the register clock pins over 0.2 / 0.25 / 0.3 ns
went from 544 / 288 / 36 to 207 / 44 / 3, and lane 0's rows from up to 0.33 ns
to 0.18 ns, as lane 1's.

The classifier's issue gate, the nand3 and inverter that drive ``fifo_pop``,
stood at x = 700 um beside the rest of the classifier, while its late input,
lane 1's bank-hold prediction, joins at x = 1,780 um and its critical loads,
the FIFO entry registers, stand at x = 3,000 to 3,500 um. The worst setup path
of ``runs/13`` went 1.1 mm west to the gate and 2.3 mm back east, about 3.8 ns
of its 11.6 ns on wires and buffers. ``flow/detail_place.tcl`` walks back from
the driver of each net in ``DPL_LATE_GATHER_NETS`` (``fifo_pop``) along the
latest input on placement parasitics, takes the gates within 100 um of the
driver with it, passes buffers, and puts the gates beside the first other
cell, the nor4 where bank_hold joins. The buffers that were laid for the old
place are removed (7 in ``runs/14``), and repair_design buffers the nets
again. Loads beside the old place keep the wire that the late input crossed
before; the gates' other inputs, from registers early in the cycle, take the
longer wire.

Synthesis puts a buffer on each module output that is a constant, and the tie
spreading of global placement stops at that buffer. The classifier's constant
bit 11 of ``bin_index`` crossed 2.6 mm from one buf_2 to a register of lane 1,
and the antenna repair hung 88 diodes on it, with a slew of 5.5 ns at ss
(``runs/13``). ``flow/detail_place.tcl`` moves the loads of every buffer that a
tie cell drives onto the tie's net, removes the buffer, and spreads the tie
cells to their loads again (72 buffers in ``runs/14``).

The SRAM views carry no antenna figures, so the flow gives each SRAM input
0.06 um2 of gate. A long net ending on that gate broke the antenna rule on
met5 after three diode rounds, and the wire buffers of such nets carried up to
66 diodes each, with slews over 0.5 ns at ss (``runs/13``). Each SRAM input
(addr, din, csb, web, wmask) whose driver stands more than 100 um from the pin
gets a buf_4 one row outside the macro's halo on the pin's side, so the long
wire ends on a standard cell's gate (308 inputs in ``runs/14``). The buffers
are not marked dont_touch: repair_design stopped with RSZ-3006 on a net that
fed several of them.

The setup repairs that run while an incremental global route is open, at
global route and in the ECO, keep buffer removal off. A removal merges two
nets, and the router then stopped with GRT-0013.

Timestamp unit
--------------

clk_ts, ts_sync and rst_ts_n enter on the east edge, but the timestamp unit's
only readers are the classifier and the status registers. Left alone, the
global placer pulls the unit about 5 mm west, and the clk_ts tree then needs
nine repeaters to cross the die (4.2 ns of insertion at the slow corner
against the 3.0 ns limit). ``flow/global_place.tcl`` therefore moves the unit
and its reset synchronizer, right after global placement, into a square of
200 um at the east core edge, centred on the clk_ts pin. The unit keeps the
arrangement that the placer gave it and is shrunk to fit where needed. Its
32-bit count then crosses to the classifier on clk_core, a registered path with
a whole core cycle.

A placement fence would be the usual way to hold the unit there, but the
global placer charges every tap on the die to a region's fixed area, so a
200 um fence starts with a negative free area and never converges.

Global placement keeps the buffers that its timing weights added, and those
were laid while the unit stood in the west. The buffers whose pins all reach
the unit move with it (28 in ``runs/17``). Those on nets that also reach cells
outside the unit stay, and in run 16 the unit's own pins hung on their far
branches: the next-state gate of timestamp bit 3, 9 um from its register, took
the bit from a buffer at x = 800 um, through 9.6 mm of wire and 26 buffers
(10.6 ns at ss), the only setup miss of that run. ``flow/detail_place.tcl``
now removes, for each input of a unit cell, the buffers that the placer or the
resizer made between the pin and the first other driver, where that driver's
tree has at most 64 loads (``DPL_TS_TREE_LOADS``), and repair_design buffers
those nets again from the placed cells (42 buffers in ``runs/17``). The core
reset's tree is left: rebuilt so, it left the placed design 3.3 ns short of
setup at ss on reset paths. Port, scan enable and clock nets are left too.

Clock trees
-----------

clk_core and clk_fab enter at the south centre and must reach registers
2.8 mm away at either end of the strip. A tree left to the tree builder
needed eight or more clkbuf_16 stages of about 0.45 ns for that reach, so
each of the two clocks runs on a trunk laid by ``flow/cts.tcl``, and the tree
builder makes only the regional trees under it. clk_smp and clk_ts keep a
tree of their own from their ports. The tree builder uses clkbuf_8 and
clkbuf_16 only, because clkbuf_4 stages in the first trees drove 0.4 pF with
1.9 ns slews. Leaf clusters hold up to 30 registers within 60 um.

Trunk
   The trunk climbs from the port to the band between the two macro rows and
   runs east and west along it as a chain of clkinv_16 cells, one every
   700 um. At the slow corner a clkinv_16 drives such a hop in about 0.35 ns,
   against 0.5 ns for a clkbuf_16, whose small first stage sets its delay.
   The hops alternate between the rising and the falling clock.

Taps
   The sinks of each clock are sorted into columns of 175 um. Each column
   gets a tap on the trunk, a clkbuf_16 on a rising hop or a clkinv_8 on a
   falling one, so every tap net carries the clock upright. A column with
   more than 300 registers gets one tap for each 300, split from south to
   north. The tree builder is given the tap nets alone, so the trunk is not
   buffered again, and the root buffer that it puts under every tap is folded
   into the tap. A root that drives more than eight loads from over 150 um
   away stays (``CTS_FOLD_REACH``, ``CTS_FOLD_FAR_LOADS``): folded,
   ``clk_core_tap_w3_1`` in the band drove the 16 first-level buffers of a
   tree 300 to 560 um north with 0.54 ns of slew at ss (``runs/18``). In a
   trial on run 19's placement the rule kept 11 of 79 roots, and the latest
   clk_core register at the end of the stage came 0.09 ns earlier (3.235
   against 3.323 ns). An inverting tap that then drives more than eight loads
   becomes a clkinv_16: clkinv_8 taps drove 16 buffers over up to 790 um with
   slews over 0.5 ns at ss (``runs/13``).

Wide leaves
   The tree builder's last level can hang registers on both sides of a macro
   row, or along a macro edge, on one leaf: the 141 clock pins over 150 ps at
   tt in run 18 hung on 21 such leaves, each spanning 232 to 605 um
   (``runs/18``). The registers of every leaf are split, at the widest
   gap along the longer side, into groups that span at most 250 um
   (half-perimeter, ``CTS_LEAF_SPAN``). A group that fits in that span
   together with the leaf's driver stays; every other group, a lone register
   too, gets a clone of the leaf buffer at its centre, on the net in front of
   the leaf buffer, so it keeps its number of stages and the long wire ends
   at one buffer input. Where that net already drives more than four loads
   (``CTS_LEAF_CLONE_LOADS``), and where a tap or a clock gate drives the
   leaf, the group gets a clkbuf_16 after the leaf's driver instead, and the
   registers that stay get one of their own, so none is left on the long
   wire. A leaf buffer right behind a clock gate is left alone. Run 21 cloned
   onto every net in front of a leaf: clones beside the 16 first-level
   buffers of a tap and of clk_smp's root took those nets to 0.68 ns of slew
   at ss (68 pins over 0.5 ns), and a tap's one register 500 um away, which
   was not split, kept 197 ps at tt (``runs/21``). Every tap is lined up to
   the latest tree, so a split must not slow that one: at a 150 um span the
   trial split 184 groups, 92 of them in the gated rows of the report unit
   and of lane 0, and the report unit's rows, the latest tree, arrived 0.21 ns
   later at ss. At 250 um it split 29 groups, the latest registers stayed
   where they were (3.258 ns clk_core, 3.418 ns clk_fab with the constraints'
   derates) and the clock pins over 150 ps at tt went from 121 to 3, on
   placement parasitics.

Clock gates
   The clock gates (107 sdlclkp_2 cells on clk_core) hang on taps of their
   own, a clkbuf_16 or clkinv_16 that drives the gates of its column with no
   tree in between. A gate and the tree behind it then stand in for the
   regional tree in front of an ungated register. Behind a gate with up to
   64 registers whose clock pins span at most 150 um (half-perimeter) the
   leaf buffers are removed and the gate's root buffer drives the registers
   itself. Until run 13 the span was not bounded, and one clkbuf_16 drove up
   to 48 registers over 1.2 mm: 2,144 clock pins were over the 150 ps slew
   limit at tt, the worst at 703 ps (``runs/13``). Hung on the register
   leaves, as the tree builder does, the gated registers arrived about 0.9 ns
   after their neighbours.

Tap balance
   Taps near the centre see the trunk earlier, and a column with few sinks
   gets a shallower tree. ``flow/cts.tcl`` delays every tap whose latest
   register arrives more than one clkbuf_4 (about 0.2 ns) before the latest
   register of both trunks by clkbuf_4 pads at its input, for up to three
   rounds. Because both trunks are lined up to one latest register, the mean
   arrivals of clk_core and clk_fab come out within a few tens of ps. Pads
   take the taps' larger inputs off the trunk, which then drives every tap
   earlier, so the later rounds pad every tap again, the latest one too: in a
   trial of ef5bcba every one of the 80 taps carried at least two pads, about
   0.4 ns at ss on every clk_core and clk_fab register. After the rounds, as
   many pads as the tap with the fewest carries come off every tap, each time
   the one next to the tap, so the trunk keeps its loads and the taps their
   alignment. In that trial the latest clk_core register at the end of the
   stage went from 3.813 to 3.358 ns and the latest clk_fab register from
   3.857 to 3.418 ns on placement parasitics (``runs/17``).

SRAM clock pins
   The tree builder would put the 18 SRAM clock pins on a macro tree of their
   own, clocked apart from the registers that the SRAMs exchange data with.
   ``flow/cts.tcl`` disconnects them before the trees are built and then
   connects each pin to the upright register leaf of its own clock whose
   driver is nearest. Port 0 of every SRAM is on a clk_core leaf and port 1
   on a clk_fab leaf.

Skew
   Within a tap the registers still spread by up to about 0.5 ns at the slow
   corner. Every leaf net whose registers arrive more than 0.4 ns before the
   latest register of its clock gets a clkbuf_16 between its driver and its
   registers, one per round for up to five rounds. SRAM clock pins are left
   out of this step, so that their arrival does not set the target. The
   latest leaf is not moved, so this does not lengthen the insertion delay.
   The buffer stands at the middle of its registers: beside the leaf's driver,
   as until run 14, it drove them over up to 300 um more wire, and its nets
   held 291 of the 513 clock pins over 150 ps at tt in run 14's sign-off.

Net names
   The trunk, tap and gate cells drive nets of their own names. At the end of
   the stage each such net takes a ``_net`` suffix: the SPEF reader took the
   inner nodes of a net named like an instance for pins of that instance and
   dropped them, so the ECO of run 14 timed those clock nets without part of
   their wires (over 1,000 warnings STA-1652).

Useful skew
   Every failing setup path of the release run started at lane 1's
   ``write_valid_18`` register, which feeds the classifier's issue gate
   through the bank-hold prediction, and its leaf arrived 0.40 ns after the
   FIFO entry registers that capture those paths (``runs/13``). A register
   named in ``CTS_EARLY_REGISTERS`` gets a clkbuf_4 of its own beside it,
   driven from the net one stage above its leaf (``CTS_EARLY_LEVELS``), or
   from its tap where that comes first: a light leaf of one register, earlier
   than its own crowded one, and the skew step leaves it there. Until run 18
   it hung on the tap itself; with the tap's root kept (above) it then
   arrived 1.1 ns before the latest clk_core register in a trial, and 1.07 ns
   before through a clkbuf_4 on the tap's net, past the 0.6 ns skew limit; on
   the root's own net, beside 16 clkbuf_16 inputs, its clock pin saw 0.29 ns
   of slew at tt. Left on its leaf, it left the FIFO entries too little setup
   room to mend five hold misses at the clock tree stage. Its only input
   comes from the previous
   stage of the lane pipeline, so the earlier clock costs setup on that one
   short path, and the hold repair that follows sees the earlier launch.

clk_core and clk_fab
   The two clocks come from one root and are timed both ways, so their mean
   register arrivals are matched at the slow corner. The earlier tree is
   delayed by clkbuf_16 cells at its port, one at a time, until the means lie
   within 50 ps or one more buffer would overshoot. A buffer that leaves the
   means further apart than before is taken out again: a clkbuf_16 adds about
   0.17 ns at the slow corner, and with the means 0.051 ns apart a trial of
   run 17's flow put one on clk_fab and then one on clk_core to undo the
   overshoot, so both trees came out 0.17 ns later (``runs/17``).

Repair
   After the trees are built the constraints are read again with
   ``::clock_tree_built`` set, so that port budgets count from the mean
   arrival of the propagated clocks. Setup is then repaired with a 50 ps
   margin, and hold with a 100 ps margin, at the slow and fast corners
   together. scan_en and test_mode are left free during repair, so the scan
   paths get hold repair in every tree. Hold across the clocks is repaired
   here too, with the functional constraints' hold cuts between the clocks
   lifted: all four clocks have their edges at 0, so the tightest hold check
   of a crossing is the one that shift makes with one tester clock. Repaired
   in the shift stage instead, whose 40 ns period hides functional setup,
   the delay cells went onto FIFO entry D pins on the worst functional path,
   0.46 ns of them on global-route parasitics in a trial of ``runs/14``. The
   global route stage and the ECO lift the same cuts, so the routed block's
   shift hold across the clocks is repaired as well: run 13 missed it by
   0.035 ns at ff on two clk_smp to clk_core endpoints.

Shift repair
   In shift the reset pins bypass their synchronizers and reach the
   registers' reset logic directly, under the constraints' 9.77 ns bound,
   which the functional repair never sees. ``flow/shift_hold.tcl`` first
   repairs setup in shift with a 0.4 ns margin for the step from placement
   to extracted parasitics (rst_core_n to the status counters was 0.49 ns
   over in ``runs/11``).

   In shift one tester clock drives all four trees, whose insertions differ
   by up to 2.5 ns at the slow corner, so paths from the clk_smp and clk_ts
   trees into clk_core registers break hold there although the functional
   repair has seen them as crossings. ``flow/shift_hold.tcl`` reads the
   shift constraints on the built tree and repairs hold with the same
   100 ps margin, for what the clock tree stage's repair has left. The
   library's hold check on a scan flop's D input has no condition on the
   scan enable, so those inputs are repaired too.

Routing
-------

Signals route on met1 to met5 and clock nets on met3 to met5. With clock nets
allowed down to met1, the trunk hops of about 700 um were routed on the lower
layers and the latest clk_core register arrived 3.954 ns after the port at the
slow corner on global-route parasitics, against 3.570 ns with met3 to met5
(``runs/07``). The global router keeps back 45%, 35%, 20%, 15% and 15% of the
tracks on met1 to met5, for cell pins and their vias on the lower layers and
for the supply straps on met4 and met5. On the trial database the detailed
router's first iterations left over 20,000 markers, two thirds of them met1
shorts, and cleared them all by the tenth. Keeping back 60% and 45% of met1 and
met2 instead made the global route overflow at the SRAM rows on the full
design.

After the first global route, slew and capacitance are repaired 10% inside
their limits (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``, and the same in the ECO),
for the step from global-route to extracted parasitics, diodes are
added, then setup and hold are repaired, each repair followed by legalization
and one incremental route of the moved nets. The repairs read global-route
parasitics, so that they see the detours round the SRAMs, which block met1 to
met4; the resizer reroutes each net that it changes as it goes. On the release
run's shift-stage database, repairs on placement parasitics had left setup at
-1.342 ns (415 endpoints) at ss on global-route parasitics, inside the lanes'
multipliers as well as across the die, and repairs on global-route parasitics
left -0.381 ns (40 endpoints), for 616 s in the stage against 204 s
(``runs/13``). Until ``runs/12`` the global route left overflow, every reroute
then searched the whole grid, and repair_design had not finished a pass after
45 minutes, so the repairs read placement parasitics.

Antenna diodes (diode_2) go in at global route, five iterations with a ratio
margin of 30% (``GRT_ANTENNA_ITERATIONS``, ``GRT_ANTENNA_MARGIN``): with no
overflow one iteration took 1,783 nets to 782 in about a minute (``runs/12``),
where with overflow left the diode reroute had stayed in the router's maze
search for over an hour (``runs/06``, ``runs/07``). The detailed router runs
with a fixed seed, and up to three rounds of diode repair with the same margin
and rerouting follow for nets that still break the antenna rule.

Timing ECO
----------

``flow/eco.tcl`` extracts the routed wires as sign-off does, with the kit's
OpenRCX rules and contact resistances, the max RC corner for the slow corner
and the min RC corner for the fast one, and counts setup endpoints below 50 ps
and hold endpoints below 50 ps at both corners, in both modes. The margins
(``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``, ``ECO_SHIFT_HOLD_MARGIN``) cover the
difference between its extraction and sign-off's: on run 17's worst path the
ECO read +0.012 ns of setup where sign-off read -0.020 ns, and in run 18 it
read no endpoint below +0.020 ns of hold in shift where sign-off read
-0.004 ns at ff (``runs/18``). Until run 13 it read the
platform's rules at both corners, which gave 0.8 ns less clock latency at ss
than sign-off found: the ECO read -0.275 ns where sign-off read -0.959 ns
(``runs/13``).

First of all, the ECO mends the clock nets that are over the slew limit at ss
on the routed wires, since its repairs leave clock nets alone and the
clock tree stage sees only its own wire estimate. Run 24's sign-off found
10 clock pins over 0.5 ns at ss on three nets behind clkbuf_16 drivers
(``runs/24``). A smaller clock buffer or inverter on such a net, such as a
tap's clkinv_8, takes the largest of its family. A net behind a clkbuf_16
whose loads stand together far along the wire, as the taps
``clk_fab_tap_e3`` and ``clk_fab_tap_w3`` drive their first-level buffers
1.3 to 1.4 mm round a coefficient bank, 600 um of it down the channel
beside the bank, gets clkbuf_16 repeaters along its routed wire, one for
each ``ECO_REPEATER_SPACING`` (800 um) less one, each moved along the wire to
the nearest point off the macros and their halos (the channels carry soft
blockages only, which keep global placement out but not a cell placed
here). A net whose loads spread over more than half that spacing, as the
root of lane 1's held write-back tree drives five loads 850 um along the
band, is limited by its load rather than its wire: a clone of the driver
beside it takes the loads on one side of their median. The changed nets
are routed and extracted again before the line-up below. On run 24's routed
database, in a trial of this step and the line-up that was not a flow run,
the two tap nets went from 0.55 and 0.51 ns to 0.19 to 0.24 ns at ss, and
the late spread after the line-up was 0.485 ns on clk_core and 0.492 ns on
clk_fab (``runs/25``).

Then the ECO lines the taps of the trunk clocks up again on
the routed wires. The clock tree stage lines them up on its own wire
estimate, which draws each tap net as a Steiner tree straight over the
macros; the router takes the clk_fab tap nets that drop from the band
between the macro rows to the edge channel round the SRAMs. Routed, run 21's
clk_fab registers spread over 0.731 ns at ss against a limit of 0.6 ns, the
latest of them SRAM dout captures under the taps of the coefficient banks,
which still carried seven or eight pads each. Each step takes the pad next
to the tap of the latest register off, or, where that gains nothing, puts a
clkbuf_4 pad on the tap of the earliest register, and keeps the change only
where the spread of late arrivals at ss shrinks, until it is within
``ECO_SKEW_TARGET`` (0.5 ns of late arrival, about 0.48 ns on the midpoint
that the clock report takes). On run 21's routed database seven steps took
clk_fab from 0.803 to 0.446 ns of late arrival, routed and extracted, and
left the count of failing endpoints as it was (``runs/24``). A clock tree
trial that timed the whole line-up on a global route of the block instead
narrowed clk_fab's spread on that route only from 0.631 to 0.591 ns, and its
latest registers came 0.23 ns (clk_core) and 0.11 ns (clk_fab) later, clk_fab's
at 3.517 ns against the 3.5 ns insertion limit: the taps were padded up to
the slowest tap on the global route, and fewer pads were common to all taps
and could come off again (``runs/24``).

While slew, capacitance and setup are repaired, the weaker
buffers (buf_1 to buf_6, clkbuf_1 to clkbuf_4) are barred, since the nets that
a repair makes have no parasitics until they are routed: in run 13 such wire
buffers carried every capacitance miss of the sign-off run, and in run 16 28 of
the 54 drivers of the pins left over the slew limit at ss were buf_6 wire
buffers 300 to 730 um from their loads. Where there are any, it repairs slew and capacitance, then setup and
hold, legalizes, removes the wires of every net of a new, moved or resized
cell, and routes those nets again. A round also:

- counts slew and capacitance violations and the endpoints that miss hold in
  scan shift with the rest, so that a round runs while any is left;
- lists those shift endpoints in an OpenROAD session of its own with the
  shift constraints on the saved database and its extraction
  (``flow/shift_check.tcl``), since shift measures the data ports from the
  mean of all four trees, and puts a dlygate4sd1_1 in front of each whose
  functional setup slack keeps 1.0 ns (``ECO_SHIFT_*``);
- gives each delay cell on a failing setup path the shortest of
  dlygate4sd1_1, sd2_1 and sd3_1 whose output keeps the hold margin, with the
  crossings' hold cuts lifted as shift times them (``ECO_DELAY_CELLS``): hold
  repair puts its cell in front of the endpoint, where it serves every path
  into the pin, and run 14's worst path ended in a 1.19 ns dlygate4sd3_1 put
  there for the hold of the FIFO rows;
- after its diode rounds, puts a buf_8 beside each pin that still breaks an
  antenna rule (``ECO_ANTENNA_BUFFER``): on met5 the kit lets a gate with
  diodes see at most about 11,600 times its area of side wall however many
  diodes hang on the net, and four such nets of run 14 carried up to 55;
- then saves and extracts the round's result, gives the driver of each net
  over the slew limit the smallest larger cell of its family that the slew's
  excess calls for, or the largest, puts a buf_12 halfway to the far loads of
  each data net whose driver is already the largest of its family
  (``ECO_SPLIT_BUFFER``), and routes those nets again; where that halfway
  point lies on a macro or its halo, the loads take a chain of such buffers
  along the routed wire instead, placed as the clock repeaters above: run
  24's buffer halfway over the north macro row was legalized beside the row,
  449 um of detour from its driver, and left 0.54 ns at ss. This runs twice
  (``ECO_STRENGTHEN_PASSES``), each time from a new extraction. Chosen from
  the parasitics read at the round's start, blind to the nets that the round
  had made, the larger drivers left 328 pins over the limit at ss in run 16;
  one pass from the round's own extraction left 104 on that database
  (``runs/17``).

There are two rounds (``ECO_ROUNDS``): the second reads the wires that the
first one's repair made without seeing them, and the first one's result in
shift. In the first release attempt a second round's reroute of 748 nets left
49 routing violations after 64 iterations; in run 15 the second round routed
540 nets clean. The incremental global route of a round, and the
diode round's reroute, carry on past the congestion that stopped them with
GRT-0232 in ``runs/12``. On the full design in ``runs/08``, one round with 574 setup endpoints
below 0 touched 7,066 nets, and their detailed route had 15,632 violations
left after 50 minutes: the stage serves the last few endpoints of a nearly
closed route, not a route that misses by 2 ns. Likewise the first antenna round
after the detailed route of that pass (776 nets, 3,290 diodes) rerouted for
over an hour.

Skew of the CTS-built trees
---------------------------

The tree builder balances a gated branch against a free one coarsely, and the
ECO lines up only the trunk taps of clk_core and clk_fab. In run 27 the free
branch of clk_smp, the pair packer's 125 registers next to the pin, was
reached at 1.85 ns at ss and the gated FIFO rows at up to 2.46 ns, so the
routed tree missed the skew limit of 0.6 ns by 11 ps. ``flow/clock_skew.tcl``
extracts the ECO's database and reads the late arrival of every register of
each clock in ``SKEW_CLOCKS``. From the earliest register it walks up the
tree, below the port net, and puts a clkbuf_4 pad in front of the highest
buffer (and its slew clone) whose pad narrows the spread by ``SKEW_GAIN``. It
repeats this until the spread is within ``SKEW_TARGET``, the ECO's 0.5 ns. It
then legalizes the pads, routes the changed nets, extracts the result and
counts the shift hold endpoints below the ECO's margin. A pad on the port net
takes the net's long wire onto its small input and breaks the antenna rule.
Antenna rounds without a margin follow the route, because a margin gives a
diode to every net near the limit, and one SRAM read net that already
carried 21 diodes then went over the slew limit.

Fill and hand-off views
-----------------------

``flow/finish.tcl`` fills the empty sites with fill_1 to fill_8, connects every
cell to the supplies, gives a ``_net`` suffix to any net named like an
instance (the designed trunks name a buffer and its output net alike, which
Verilog readers refuse), and writes the final database, DEF, netlist (with and
without supply pins), SDC and an abstract LEF. ``flow/stream.py`` reads the
DEF with the LEF files named in full and replaces every cell's view with the
kit's own layout of the standard cells and SRAMs, so that the decks compare
against the kit's cells.

Sign-off
--------

``make signoff`` runs ``signoff run signoff/kathakali_eqt.toml`` on the final
database and GDS, and beside it the project's own checks on the same build
folder. The four-state reset check compiles the RTL files that synthesis
hashed, and fails unless the build holds the synthesis stamp of exactly that
content, so that it judges the sources of the netlist being signed off.
The own clock and hold reports (``scripts/clock_report.tcl``,
``scripts/hold_report.tcl``) time each corner in a session of its own, on the
SPEF of that corner's RC corner (max at ss, nom at tt, min at ff), extracted
from the final database with the kit's OpenRCX rules and contact resistances
as sign-off and the ECO extract (``REPORT_RC=corners``, the default).
``REPORT_RC=platform`` reads one SPEF of the platform's nominal rules at every
corner, as the reports did until run 14, when their mean clk_core arrival
differed from sign-off's and their hold at ff read up to 0.045 ns away from
it; with the kit's rules the mean arrivals equal sign-off's to the picosecond
(``runs/14``).
