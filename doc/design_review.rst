Design review
=============

The plan was reviewed against the requirements alone by reviewers who had no part in it. Each
finding below has its failing case, the fix now in :doc:`plan`, and the bench run or flow run that
covers it. Flow covers give the figure of run 25, the run of release 1.1, unless they name another
run.

Bench runs are the plusargs entries of ``design.json`` (``tb/README.rst`` maps them). Flow runs
are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A bank conflict that holds the issue makes a gap, which sets up the next conflict L cycles
       later, so the issue locks at one pair in two cycles and the FIFO overflows at the FFT's
       peak rate.
     - serious
     - The issue never waits for a bank. A write-back that meets a read waits in a one-entry
       buffer per bank.
     - bench workload (throughput figure), smallsym (gaps, odd lengths, exclusion bands)
   * - R2
     - A new map becomes current one symbol early, because the last symbol of a frame leaves the
       FFT after the next frame's start time.
     - serious
     - Each symbol is stamped at its first bin with the timestamp less INGRESS_LATENCY, and the
       map becomes current within half a symbol of its start.
     - bench mapcases (frame boundary between data and the next preamble)
   * - R3
     - A probe's estimates are overwritten long before software can read them, and a manual
       freeze breaks later bursts.
     - serious
     - Hardware freezes the banks after the probe's final preamble and raises ahb_irq; software
       clears it; bursts processed while frozen are flagged.
     - bench probe
   * - R4
     - A reset of one domain alone makes a Gray pointer jump, moves SRAM controls near a clock
       edge, or swaps a map early.
     - serious
     - Per-reset table, a four-phase flush handshake with live flags, Gray counts used only while
       valid, synchronous reset of SRAM control registers.
     - bench resets, sweep
   * - R5
     - The MAP stream has no framing, the map store overflows, and bins before the first map read
       random contents.
     - serious
     - Header with marker and burst count, check word, four 64-word slots, map_ready low with no
       free slot, rejection with a sticky error, bins dropped until a map is current.
     - bench mapcases
   * - R6
     - Each dout1 pin may carry only 27.6 fF, which a 40 um channel with a read mux far away cannot
       meet.
     - serious
     - A read register per macro beside it, one 32-bit read bus, channels sized from a track count.
     - floorplan check (read registers in the edge channels); run 25: no global-route
       overflow, and sign-off electrical finds SRAM output pins at most 11.92 fF at tt against
       27.56 fF (u_modem_high dout1[22]). The bus is chained through the wrappers since RTL
       861c634 and each read register stands at its dout pin's column since flow ebed10a.
       Before that the global route overflowed in every routed run up to ``runs/11``, and
       ``runs/08`` had SRAM output pins up to 32.45 fF
   * - R7
     - In shift, registers on the small clk_smp and clk_ts trees arrive 1.5 to 2 ns before the mean,
       outside the port-skew window of 1.2 ns.
     - serious
     - Pad the clk_smp and clk_ts roots to within 0.5 ns of clk_core; chains start and end on
       clk_core or clk_fab registers.
     - root padding in the clock-tree stage (``flow/cts.tcl``), which in run 25 took clk_ts from
       a mean of 0.740 to 2.448 ns at ss with 9 pads and left clk_smp at 2.620 ns, against
       2.920 ns for clk_core; run 25, sign-off clocks check in shift: port skew 0.540 ns at ss
       against 1.2 ns, no port register over at any corner
   * - R8
     - A zero-wait SRAM read or a clk_core register on an AHB port cannot meet the 11.0 ns budget.
     - serious
     - Every ahb_* port is registered on clk_fab; memory reads take three wait states.
     - run 25, sign-off timing of the ahb_* ports: input setup +5.855 ns and output setup
       +10.308 ns at ss, input hold +0.092 ns at ff in shift; bench ahb
   * - R9
     - Rounded periods and uncertainties in the lock were looser than the exact figures.
     - serious
     - The lock and the constraints use the exact figures.
     - sign-off sdc check in every CI run of early, and in run 25 (periods and uncertainties
       hold at every corner in both modes). The lock check had no lock to compare in run 25
   * - R10
     - FIFO overflow was undefined while the valid-only FFT port keeps sending.
     - medium
     - FIFO depth and tolerated stall stated; overflow drops the rest of the symbol, is counted,
       and the FIFO resumes at the next symbol.
     - bench backpressure
   * - R11
     - An unpaired last even bin waits for the next symbol, and a last-bin flag cannot be known.
     - medium
     - Symbol start where the index does not increase, half pair closed on a gap or a falling
       fft_valid, a symbol-start flag in the lane word.
     - bench smallsym
   * - R12
     - AHB reads colliding with port-0 writes return undefined data, a 64-bit modem entry can be
       torn, and report ownership is unstated.
     - medium
     - Address compare with a repeated read, the low-word read keeps the high word, release bits
       for report halves with a rule for both halves full.
     - bench ahb
   * - R13
     - A transfer in the first cycles after rst_fab_n is lost or breaks the AHB reset rule.
     - medium
     - The first two clk_fab cycles after reset ignore transfers; integration notes say to start
       in the third.
     - bench resets
   * - R14
     - Stages too deep for the slow corner (an 8 by 8 complex product and add needs 10.1 ns).
     - medium
     - Three-stage complex multiply and two-stage LMS product, output latency 9.
     - run 25, sign-off setup at ss: the worst multiplier stage +0.044 ns (lane 1, first_high
       to rounded_i) and the worst LMS product stage +1.324 ns. The block's worst path,
       +0.0013 ns, runs from the timestamp unit to the classifier
   * - R15
     - The band between two full macro rows is too small for a lane with its coefficient unit.
     - medium
     - No macro row stands over the centre, so the lanes extend north.
     - floorplan check and the placed picture (``runs/04``); run 25: no global-route overflow
       on any layer (``runs/25_congestion.png``), and the sign-off placement and routing checks
       pass
   * - R16
     - The SRAMs' 0.04 ns address and mask slew limit is met by no cell.
     - medium
     - The pins are listed under the sign-off macro-pin entries, with a run-time Liberty copy and
       a driver at each pin.
     - run 25, sign-off sdc and electrical checks: the 192 listed macro pins are held to the
       SDC's limits, and no pin is over 0.5 ns at any corner. The worst SRAM address pin,
       u_coef_bank2 addr0[1], reads 0.484 ns at ss (an estimate, on typical-only SRAM Liberty)
   * - R17
     - With every strap as a supply pin, the IR drop reads under 1% and shows nothing.
     - medium
     - The supply enters at the strap ends on all four edges, which the sign-off feed points give.
     - run 25, sign-off ir check fed at the 246 VPWR and 250 VGND points of the strap ends:
       0.58% and 0.50% at 172.7 mW (an estimate, with typical-only SRAM power)
   * - R18
     - The modem table's frequency offset and pre-equalizer summary had no source.
     - low
     - The rotation between the two preamble symbols goes to the CORDIC, and the coefficient unit
       gives a per-burst summary.
     - bench workload (reports and modem entries against the model)
   * - R19
     - scan_en and test_mode were held only in shift, and resets were left in shifted states.
     - low
     - Both are 0 by case analysis in func, and all four resets are applied after test mode.
     - run 25: sign-off sdc and constrained checks pass in both modes, the scan flush passes
       on all eight chains, and bench testmode passes
   * - R20
     - The cell estimate was low against the placed count.
     - low
     - The estimate is about 41,800 cells before scan and repair; the first synthesis sets the
       planned size.
     - first synthesis record (``runs/01``)
   * - R21
     - clk_core must reach about 2.8 mm each way from the south centre, 2.6 to 3.6 ns at ss
       against 3.5 ns.
     - low
     - A designed trunk from the centre.
     - run 25, own clock report on the routed and extracted block: clk_core's latest register
       at 3.143 ns at ss, 1.799 ns at tt and 1.212 ns at ff, skew 0.470 ns at ss (``runs/08``:
       4.071 ns at ss)
   * - R22
     - Demapper pin locations were inconsistent.
     - low
     - Each lane's pins leave the south edge between its two banks.
     - flow floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Symbol starts do not fall on whole timestamp counts, so a stamp one count short of the start
       time made the map current one symbol late. A map that arrived during its frame became
       current part-way through, and with no frame length the old map stayed in force.
     - serious
     - A map becomes current at the symbol whose stamp lies within SYMBOL_HALF of its start, on
       either side. A map that misses that symbol is discarded as late. The header carries the
       frame length K, after which the map ends.
     - bench mapcases (early and late stamps, late map dropped between symbols, frame expiry)
   * - S2
     - A context-reuse check rejected the next frame's map whenever the current frame used all 16
       bursts, and a processor numbering bursts from 0 in every map lost every second frame.
     - serious
     - Burst numbers are local to a map. Reports are placed at the frame start, each closed burst
       is parked in its own report slot, and the frame's sums are written out within 600 cycles of
       its end, before the next frame's first data symbol.
     - bench mapcases (consecutive frames of 16 bursts numbered from 0)
   * - S3
     - rst_core_n falls in mid-write. Upstream address registers clear at once while the SRAM
       control registers take the reset only as data, which may arrive after the clock edge, so a
       macro writes a half-cleared address and another entry is lost. rst_fab_n alone likewise
       clears clk_fab registers in mid-cycle while clk_core samples them without synchronizers.
       Reset paths had only a bound, so timing passed, and zero-delay simulation could not show it.
     - serious
     - rst_core_n and rst_fab_n are sampled on their clocks (``reset_sync_clocked``), so every
       internal reset is a timed single-cycle path. SRAM control registers, registers read
       across clk_core and clk_fab, every clk_fab register and the port registers reset
       synchronously, the clk_core ports one edge ahead of the logic behind them. The clocks run
       in reset, and the ports' behaviour and the minimum lengths are restated.
     - bench edge monitor in every run (the old synchronizer fails it in resets), resets (phase
       sweeps, which an asynchronous assertion in the new synchronizer fails), sweep (bank
       write-back, core-fabric transfers, minimum lengths), reset X check; run 25, sign-off
       timing of the internal resets in func: recovery +2.233 ns at ss, removal +0.123 ns at
       ff, and from the reset synchronizers setup +2.075 ns at ss and hold +0.180 ns at ff
   * - S4
     - The FIFO is empty with both pointers at 9 and rst_smp_n alone clears the write pointer and
       its valid flag together. With each crossing taking up to 9.77 ns, the pointer bits can
       reach their synchronizers before a clk_core edge and the flag after it, so for one cycle
       the read side sees a cleared pointer with the flag still high and issues a stale pair. A
       timestamp reset can likewise give a false stamp.
     - serious
     - None needed: the plan already delays every synchronized pointer and count by one more
       clk_core cycle and uses it only if its flag is still high then (``write_live_held`` in
       ``ingress_fifo``, ``valid_held`` in ``timestamp``). The crossing bound of 9.765625 ns is
       below one clk_core period, so the flag lags by one edge at most.
     - bench sweep (rst_smp_n and rst_ts_n at every half cycle around a FIFO write and a
       timestamp change); the crossing bound in the sdc and constrained checks. The skew itself
       is not simulated
   * - S5
     - Software reads modem 20 while the report unit updates it. Port 1 reads in clk_fab's low
       phase while port 0 writes the same word, so cells change during the read, and the 64-bit
       entry takes two AHB reads, between which an update can pair old timing or power with new
       values.
     - medium
     - None needed: a read of a word that port 0 writes at the same clk_fab edge is repeated
       with one more wait state, both words of an entry are written in one cycle, and the
       low-word read keeps the high word from the same SRAM read (``ahb_slave``).
     - bench collide (a modem entry read during its updates, the kept high word)
   * - S6
     - A map has 16 descriptors and minislot 100 is granted to nobody. A 4-bit entry must name a
       live burst, so idle subcarriers are classified as burst 15.
     - medium
     - None needed: each minislot's context has five bits, and bit 4 marks it assigned
       (``map_loader``, ``classifier``). Bins of unassigned minislots are dropped and counted.
     - bench mapcases (frames of 16 bursts with unassigned minislots between their runs)

Review of the clocked resets
----------------------------

The clocked resets of S3 were reviewed again against the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - rst_core_n lasts four clk_core cycles and one edge is lost to metastability, with the FIFO
       empty and both pointers at 5. The read side samples the write side 48.8 ns after read_live
       falls, before the flush has come back, so it takes write_live high with pointer 5,
       delivers five rows from before the reset, and the pointers disagree until they wrap.
     - serious
     - rst_core_n lasts at least six clk_core cycles (73.2 ns). The read side's first sample comes
       at least the pin's low time after read_live falls, and the flush takes at most 71.4 ns
       (:doc:`interface`, Resets). The handshake is unchanged.
     - the worst-case sum in :doc:`interface`, which zero-delay simulation cannot show; bench
       sweep (rst_core_n at the minimum with both pointers at 5, at ten clk_smp phases). Cut to
       one clk_core cycle, that stage drops 64 stale bins in eight of its ten steps
   * - C2
     - Software reads a word that port 0 writes at edge 4 of rst_core_n, the last write that the
       reset lets through. Had the AHB slave's copies of the port-0 writes and ``hit_last`` reset
       at that edge, as the reset table implied, the compare would miss the write.
     - moderate
     - None needed in the RTL: the copies and ``hit_last`` have no reset and reload at every
       clk_core edge (``ahb_slave``). The reset table in :doc:`plan` now names them.
     - bench compare (a read swept over a write-back latched at edge 4: two reads with the extra
       wait state and the new weight; with a reset added to the copies or to ``hit_last``, none)
   * - C3
     - rst_ts_n restarted the count at 0 and raised the flag three edges later, so maps were
       judged on a count unrelated to system time. A map just under 2**31 counts ahead was
       discarded as late, and maps due soon waited until the next ts_sync while their bins were
       dropped.
     - moderate
     - After rst_ts_n the flag stays low until ts_sync restarts the count (``timestamp``), so no
       map is taken or discarded meanwhile. ts_sync must come at edge 4 or later after the
       release.
     - bench resets (rst_ts_n without ts_sync: flag low for 40 clk_ts cycles, TIMESTAMP held, the
       waiting map kept; before the fix the flag rose and the map was discarded as late)
   * - C4
     - A halfword read whose address phase is sampled at clk_fab edge 2 after rst_fab_n falls
       gets its first ERROR cycle, and the reset at edge 3 turns the second into OKAY, against
       AHB-Lite's two-cycle ERROR.
     - low
     - ahb_hresp takes the ERROR state at the reset edge, so a cut response ends with its second
       cycle. ahb_hreadyout stays high in reset, as AHB-Lite asks.
     - bench resets (rst_fab_n at eight phases in halfword reads, with the AHB monitor demanding
       the second cycle in reset; four phases failed before the fix)
   * - C5
     - With dm_ready low and a word waiting, dm_valid falls at edge 3 after rst_core_n without a
       transfer, which the Ports rule said never happens.
     - low
     - The Ports rule in :doc:`interface` names the exception at edge 3. The design is unchanged.
     - bench resets (dm_ready low on both lanes across rst_core_n: dm_valid 11, 11 and 00 at edges
       1 to 3) and the lane monitor in every run

Review of the report SRAM move
------------------------------

The move of the report SRAMs into the south row (:doc:`floorplan`, Macros) was reviewed against
the requirements and the floorplan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The burst map SRAM (x 51 to 531 um, bottom at 693.5 um) and report_ram0 (x 230 to 710 um,
       top at 470 um) overlap by 300 um with 223.5 um between them, the same band as the one
       the move removed above coef_bank0. The west pins face report_ram0's west side 220 um
       away, so their nets leave east through that band or the edge channels.
     - moderate
     - The floorplan text names the band. The move stands or falls by the probe global route of
       a timing-weighted placement at the flow's density.
     - probe global route of the placement with the moved SRAMs (``runs/11``: no overflow);
       run 25: no global-route overflow
   * - F2
     - The floorplan put every port-1 pin on the edge facing the die edge, but the kit's LEF has
       7 of the 8 read-address bits of the 1 KB SRAM (7 of 9 on the 2 KB) on the bottom edge or
       low on the east side, which face the port-0 side once mirrored. Those nets climb the
       60 um side gaps.
     - low
     - :doc:`floorplan` gives the pin sides from the LEF. The nets have a whole clk_fab cycle.
     - run 25, sign-off timing of the port-1 address pins: setup +11.686 ns at ss, hold
       +0.333 ns at ff, slew at most 0.425 ns at ss (estimates, on typical-only SRAM timing)
   * - F3
     - The north channel was given as 47.42 um and the outline table as 5717.34 x 1142.40 um,
       figures of the die before RTL freeze; at the frozen die the channel is 43.24 um.
     - low
     - :doc:`floorplan` gives the frozen outline and 43.24 um, still above the 40.8 um rule.
     - ``make check_floorplan``

Review of the error interrupt (release 1.2)
-------------------------------------------

The error interrupt of release 1.2 (:doc:`interface`, Error interrupt) was reviewed against the
requirements and the changed sections of the specification and RTL alone. The review worked each
error source, the meeting cases and each reset through the change edge by edge on both clocks,
and checked them in a cut-down simulation of the status and interrupt logic. It found no fault in
the RTL change. The faults it found were in the text, and each is fixed there. Covers are the
stages of the error interrupt phase at the end of the ahb run (:doc:`../tb/README`, Error
interrupt).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The row for a STATUS W1C write that meets a new error did not say which cycle meets. With
       STATUS at 1 and IRQ_ENABLE at 4, a MAP_REJECTED in the write's data phase is set and then
       cleared with the write, and ahb_irq falls. An error one or two clk_core cycles after the
       clear sets the bit again, and ahb_irq is low for one clk_fab cycle, although the row said
       that it stays high.
     - medium
     - The text gives the clear's edge (the first clk_core edge after the clk_fab edge that ends
       the write), says that an earlier error on a bit written with 1 is cleared with it, and
       gives the one-cycle gap.
     - ahb run, STATUS clear against a new error: twelve steps of one clk_core cycle, ahb_irq
       compared with its expected value at every clk_fab edge
   * - E2
     - The reset text said that a read sampled at edge 4 of rst_core_n returns the reset value.
       A clk_fab register that captures at edge 4 takes the value from before that edge, so such
       a read returns the value before the reset. The sentence is of release 1.1, and the RTL
       is unchanged.
     - medium
     - The text now says that a read captured at a clk_fab edge after edge 4 returns the reset
       value, and one captured at edge 4 or earlier the value before it. The fall of ahb_irq at
       the first clk_fab edge after edge 4 is added.
     - ahb run, each reset alone: with rst_core_n, ahb_irq is high up to edge 4 and low after
       it, and STATUS and IRQ_STATUS read 0. A read captured exactly at edge 4 is not placed by
       the bench (open).
   * - E3
     - No outcome was given for a write that clears IRQ_ENABLE bit 2 while ERROR rises. With the
       enable at 4 and an error set in the clk_fab cycle before the write's data phase ends,
       ahb_irq is registered from the old enable and is high for one clk_fab cycle.
     - low
     - A row of Where requests meet in :doc:`interface` gives the pulse, which FREEZE and
       REPORT_READY share.
     - ahb run, IRQ_ENABLE write against a new error, twelve steps each way: the pulse seen in
       two steps. FREEZE and REPORT_READY are not swept (open).
   * - E4
     - The reset text named two resets, did not say when rst_fab_n holds ahb_irq low, and did
       not say whether a FIFO flush or a late map after rst_ts_n raises an error.
     - low
     - The text covers all four resets and refers to Ports around a reset in :doc:`interface`
       for ahb_irq in reset. A flush drops bins without setting FIFO_OVERFLOW, which only a write into a full
       FIFO sets, and no map is late while the timestamp is not valid.
     - ahb run, each reset alone in traffic with errors set: rst_fab_n (ahb_irq low from
       clk_fab edge 3, ERROR and STATUS kept, IRQ_ENABLE cleared), rst_smp_n and rst_ts_n
       (ahb_irq never falls). Each reset acts once a run, without a phase sweep.
   * - E5
     - A driver of release 1.1 that writes all ones to IRQ_ENABLE and acknowledges with all ones
       to IRQ_STATUS now never sees ahb_irq fall while a STATUS error stays set.
     - note
     - Intended. :doc:`interface` and :doc:`integration` say that STATUS must be cleared.
     - ahb run, last bit and other bits: all ones to IRQ_ENABLE reads 7, all ones to IRQ_STATUS
       leaves ERROR and ahb_irq high

The review also found these cases to hold: each source raising ahb_irq with the enable set and
not without; the rise one or two clk_core cycles after the STATUS bit; a new error on another bit
in any cycle; a W1C of IRQ_STATUS leaving STATUS alone; a set of the enable as ERROR rises or
falls; rst_core_n, rst_smp_n and rst_ts_n alone; the register map of 0x1C and 0x20 and every
unchanged register; and the new path, STATUS 3:0 through an OR and the enable into ahb_irq's
register, as a single-cycle clk_core to clk_fab path without a synchronizer.
