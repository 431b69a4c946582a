Kathakali-EQT interface
=======================

This page gives what you see at the ports and registers of ``kathakali_eqt``: every port, the
AHB address map, every register, what happens when two requests meet on one address or resource,
and what each reset does. The arithmetic and formats are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 81.92 MHz
   * - clk_smp
     - in
     - 1
     -
     - FFT clock, 102.4 MHz, asynchronous
   * - clk_fab
     - in
     - 1
     -
     - fabric clock, 40.96 MHz, rising edges on every other clk_core rising edge
   * - clk_ts
     - in
     - 1
     -
     - timestamp clock, 10.24 MHz, asynchronous
   * - rst_core_n, rst_smp_n, rst_fab_n, rst_ts_n
     - in
     - 1 each
     - asynchronous
     - active-low reset of each clock domain
   * - fft_valid
     - in
     - 1
     - clk_smp
     - a bin is present
   * - fft_i, fft_q
     - in
     - 16 each
     - clk_smp
     - the bin, full scale 2**15
   * - fft_index
     - in
     - 11
     - clk_smp
     - subcarrier index 0 to 2047
   * - dm_valid
     - out
     - 2
     - clk_core
     - lane n holds a word
   * - dm_data
     - out
     - 96
     - clk_core
     - lane n's word in bits 48n+47 to 48n
   * - dm_ready
     - in
     - 2
     - clk_core
     - the demapper takes lane n's word at this edge
   * - map_valid, map_data
     - in
     - 1, 32
     - clk_core
     - MAP stream word
   * - map_ready
     - out
     - 1
     - clk_core
     - the word is taken at this edge
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - clk_fab
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata
     - out
     - 1, 1, 32
     - clk_fab
     - AHB-Lite slave outputs
   * - ahb_irq
     - out
     - 1
     - clk_fab
     - interrupt, high while an enabled IRQ_STATUS bit is set
   * - ts_sync
     - in
     - 1
     - clk_ts
     - restarts the timestamp at 0
   * - test_mode, scan_en
     - in
     - 1 each
     - static in functional mode
     - test mode (reset synchronizers bypassed) and scan shift enable
   * - scan_in, scan_out
     - in, out
     - 8 each
     - tester clock
     - scan chain ends; scan_out is low unless test_mode is high

Every output is driven from a register of its own clock, except scan_out, which is a chain's last
register gated by test_mode. Transfers follow the usual valid/ready rule: a word moves at a rising
edge with both high. dm_valid never falls without a transfer, except at edge 3 after rst_core_n
falls (see `Ports around a reset`_), and dm_data is stable while dm_valid is high.

AHB address map
---------------

All accesses are 32-bit words (ahb_hsize = 2) at word-aligned addresses. Any other size, and
any write to a memory window, gets an ERROR response and has no effect. Reads of unmapped
addresses return 0. A word write to a read-only register (ID, TIMESTAMP) or to an unmapped address
completes with OKAY and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Access
   * - 0x0000 to 0x003F
     - registers
     - see below
   * - 0x2000 to 0x3FFF
     - coefficient banks, word k = subcarrier k (lane k[0], bank k[1], address k[10:2]), I in
       bits 31:16 and Q in bits 15:0
     - read
   * - 0x4000 to 0x4FFF
     - modem table: modem m's low word at 0x4000 + 8m, high word at 0x4004 + 8m
     - read
   * - 0x5000 to 0x53FF
     - burst map RAM, 256 words
     - read
   * - 0x6000 to 0x63FF
     - report half 0: report r's word 0 at 0x6000 + 8r, word 1 at 0x6004 + 8r
     - read
   * - 0x6400 to 0x67FF
     - report half 1, laid out alike
     - read

Register writes complete with no wait state. A register read takes one wait state. A memory read
takes three wait states, and one more each time it meets a write of the same address (see below).
Reading a modem's low word reads both modem-table SRAMs and keeps the high word. A read of the high
word returns the kept word with one wait state and no SRAM access, so the two words of an entry
are always from one update.

Registers
---------

Reset values apply after rst_fab_n for configuration and after rst_core_n for status and counts.
Bits outside a register's fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - 31:0
     - R
     - 0x4B455131
     - block identifier
   * - 0x04
     - CONTROL
     - 3:0 MU_SHIFT, 15:8 REPORT_THRESHOLD
     - RW
     - 0x0104
     - LMS step 2**-MU_SHIFT; reports a half collects before it is handed over (0 acts as 1)
   * - 0x08
     - INGRESS_LATENCY
     - 31:0
     - RW
     - 0
     - timestamp counts subtracted from each symbol's stamp
   * - 0x0C
     - SYMBOL_HALF
     - 15:0
     - RW
     - 102
     - half-width of the map activation window, in timestamp counts
   * - 0x10
     - PREAMBLE_MASK
     - 10:0
     - RW
     - 0x5A5
     - sign(k) is -1 when k AND PREAMBLE_MASK has odd parity
   * - 0x14
     - PILOT_AMPLITUDE
     - 14:0
     - RW
     - 0x5A82
     - pilot amplitude, full scale 2**15
   * - 0x18
     - STATUS
     - 0 MAP_REJECTED, 1 MAP_LATE, 2 FIFO_OVERFLOW, 3 REPORT_LOST (W1C); 8 MAP_CURRENT,
       9 FROZEN, 10 TIMESTAMP_VALID, 13:11 pending maps (R)
     - R, W1C
     - 0
     - sticky errors and live state
   * - 0x1C
     - IRQ_STATUS
     - 0 FREEZE, 1 REPORT_READY (R, W1C); 2 ERROR (R, release 1.2)
     - R, W1C
     - 0
     - FREEZE is set when a probe freezes the banks; writing 1 clears it and unfreezes.
       REPORT_READY is set when a half becomes ready. ERROR is high while any of STATUS bits 3:0
       is set (see `Error interrupt`_)
   * - 0x20
     - IRQ_ENABLE
     - 1:0; 2 (release 1.2)
     - RW
     - 0
     - ahb_irq = OR of IRQ_STATUS AND IRQ_ENABLE
   * - 0x24
     - REPORT_STATUS
     - 0 HALF0_READY, 1 HALF1_READY, 15:8 HALF0_COUNT, 23:16 HALF1_COUNT (R); writing 1 to bit 0
       or 1 releases that half if it is ready and has no effect otherwise
     - R, W
     - 0
     - report queue hand-over
   * - 0x28
     - DROP_COUNT
     - 15:0
     - R, write clears
     - 0
     - bins dropped as unassigned, saturating
   * - 0x2C
     - OVERFLOW_COUNT
     - 15:0
     - R, write clears
     - 0
     - symbols truncated by FIFO overflow, saturating
   * - 0x30
     - REPORT_LOST_COUNT
     - 15:0
     - R, write clears
     - 0
     - reports lost for want of a released half, saturating
   * - 0x34
     - TIMESTAMP
     - 31:0
     - R
     - 0
     - the timestamp as seen on clk_core

Error interrupt
~~~~~~~~~~~~~~~

Release 1.2 adds IRQ_STATUS.ERROR, so that a rejected or late map, a FIFO overflow or a lost
report can raise ahb_irq. ERROR has no state of its own. It is the OR of STATUS bits 3:0
(MAP_REJECTED, MAP_LATE, FIFO_OVERFLOW, REPORT_LOST), read on clk_fab, and it is cleared by
clearing those bits with a W1C write to STATUS. Writing 1 to IRQ_STATUS bit 2 has no effect.

With IRQ_ENABLE bit 2 set, ahb_irq rises at the first clk_fab edge strictly after the clk_core
edge that sets the STATUS bit, one or two clk_core cycles later. A W1C write to STATUS clears its
bits at the first clk_core edge after the clk_fab edge that ends the write's data phase, and
ahb_irq falls at the next clk_fab edge if no bit of STATUS 3:0 is left. A read of IRQ_STATUS
returns ERROR as the read data register captures it, like a read of STATUS.

ERROR follows STATUS through every reset. rst_core_n clears it with STATUS at edge 4, so ahb_irq
falls at the first clk_fab edge after edge 4. rst_fab_n, rst_smp_n and rst_ts_n leave it as it
is. rst_fab_n clears IRQ_ENABLE bit 2 with the other enable bits, and ahb_irq is low while the AHB
slave is in reset (see `Ports around a reset`_). An error that is still set in STATUS when
rst_fab_n ends raises ahb_irq again once software sets the enable.

Software of release 1.1 that writes all ones to IRQ_ENABLE now enables ERROR as well, and must
clear STATUS to lower ahb_irq. A W1C write of all ones to IRQ_STATUS does not clear ERROR.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - MAP loader write and classifier look-up on the map RAM in one cycle
     - The look-up goes first. The write waits in the loader's four-word buffer, which also holds
       the word written in the last cycle, and map_ready falls when the buffer is full.
   * - MAP word for a slot while another map is current
     - Always a different slot: a map is written only into a free slot, never into the current
       or a pending one.
   * - Lane write-back and lane read of one bank in one cycle
     - The read goes first. The write-back waits in the bank's one-entry buffer and retires in the
       next cycle without a read of that bank.
   * - AHB read of an SRAM address that port 0 writes at the first clk_fab edge of the read's data
       phase, or at the clk_core edge after it
     - The read's data is discarded and the read is repeated at the next clk_fab edge, adding one
       wait state. The read returns the new value. Each write therefore meets the reads of exactly
       one clk_fab edge. The timing is worked out in :doc:`plan` (AHB slave).
   * - AHB read of a modem entry during its update
     - The low-word read and the kept high word come from one SRAM read cycle, so both words are
       from one update, before or after it.
   * - Report half swap while software reads
     - Hardware never writes a half that is ready or not yet released. Reading a half that
       hardware owns returns whatever it holds; the order is free.
   * - Both halves owned by software at a frame start
     - The frame's reports are lost and counted, and its bursts do not update the modem table.
   * - FIFO full while the FFT sends (fft_valid cannot be held off)
     - The bin and the rest of its symbol are dropped, and the FIFO resumes at the next symbol
       start. The write side marks the entry that it writes there, and the truncated symbol is
       counted in OVERFLOW_COUNT when that entry is read. An overflow that rst_smp_n clears
       before then is not counted.
   * - IRQ_STATUS.FREEZE cleared while a probe's preamble is still arriving
     - The freeze is set again at the end of that probe's final preamble.
   * - W1C write to STATUS in the same cycle as a new error
     - The new error stays set.
   * - W1C write to STATUS whose clear meets a new error at the same clk_core edge, with
       IRQ_ENABLE bit 2 set (release 1.2)
     - The new error stays set, so ERROR and ahb_irq stay high. An error on a bit written with 1
       that arrives before that edge is cleared with it. One that arrives one or two clk_core
       cycles after it sets its bit again, and ahb_irq is then low for one clk_fab cycle.
   * - IRQ_ENABLE write that sets bit 2 while ERROR rises (release 1.2)
     - ahb_irq is registered from IRQ_STATUS AND IRQ_ENABLE at every clk_fab edge, so it rises at
       the first clk_fab edge that sees both bits set, in either order. No error is missed.
   * - IRQ_ENABLE write that clears bit 2 while ERROR rises (release 1.2)
     - The enable changes at the clk_fab edge that ends the write's data phase, and ahb_irq is
       registered at that edge from the old enable. If ERROR rose in the clk_fab cycle before,
       ahb_irq is high for that one clk_fab cycle. FREEZE and REPORT_READY behave the same way.
   * - W1C write to IRQ_STATUS with bit 2 set (release 1.2)
     - ERROR and STATUS are unchanged. Bits 0 and 1 are cleared as usual.

Resets
------

Each clock domain has its own active-low reset. Keep every clock running while any reset is low:
rst_core_n and rst_fab_n are sampled on their clocks and act only on clock edges. Below, edge n
is the n-th rising edge of the domain's own clock after the pin moves. A reset of clk_core or
clk_fab may act one edge later than stated when the pin moves within the setup and hold window of
edge 1. rst_smp_n and rst_ts_n act as soon as the pin falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - In reset
     - Clears
     - Survives
     - Minimum length
   * - rst_core_n
     - from edge 3 after the fall to edge 3 after the rise
     - classifier, pending and current maps, lanes and output buffers, estimator, CORDIC, report
       unit state (queue ownership, counts), status and counters, FIFO read side (the write side
       is flushed through the handshake)
     - SRAM contents, configuration registers, the clk_ts count
     - 6 clk_core cycles (73.2 ns)
   * - rst_smp_n
     - from the fall to edge 2 after the rise
     - FIFO write side and pair packer. The FIFO is flushed through the handshake, and the read
       side drops nothing already read.
     - everything else
     - 5 clk_smp cycles (48.8 ns)
   * - rst_fab_n
     - from edge 3 after the fall to edge 2 after the rise
     - AHB slave, configuration registers (back to reset values), IRQ_ENABLE
     - SRAM contents, status and counters, the freeze, report queue ownership
     - 4 clk_fab cycles (97.7 ns)
   * - rst_ts_n
     - from the fall to edge 2 after the rise
     - timestamp counter and its valid flag, which stays low until the next ts_sync. While it is
       low no map becomes current or is discarded as late.
     - everything else, including the current map. Maps pending at the reset keep their start
       times and are compared with the new count once its flag rises, and every later map waits
       behind them. The same holds after a ts_sync that restarts a running count. Apply
       rst_core_n to discard maps made for the old count.
     - 4 clk_ts cycles (390.6 ns)

An SRAM word written in the cycle in which rst_core_n takes effect holds either its old value or
the value of that write, and no other word changes. An AHB read that meets that write is repeated
like any other. Registers that clk_fab reads from clk_core (STATUS, IRQ_STATUS, REPORT_STATUS,
the counts and TIMESTAMP) take their reset values at edge 4 of rst_core_n. An AHB read whose
data register captures the value at a clk_fab edge after edge 4 returns the reset value, and one
captured at edge 4 or earlier the value before the reset.

Ports around a reset
~~~~~~~~~~~~~~~~~~~~

Until a reset acts, every port works as usual. While the logic behind a port is in reset, the port
takes no transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Up to the reset
     - In reset
     - After the reset
   * - map_valid, map_data, map_ready
     - Words taken at edges 1 to 3 after rst_core_n falls belong to the map in progress, which
       the reset discards. Stop the stream when you assert rst_core_n and restart it with a
       header.
     - map_ready is low.
     - map_ready is low at edges 1 to 4 after rst_core_n rises and the first word is taken at
       edge 5 at the earliest.
   * - dm_valid, dm_data, dm_ready
     - Words offered up to edge 3 after rst_core_n falls are whole and may be taken. The rest of
       the symbol is lost.
     - dm_valid is low. A word not taken by edge 3 is withdrawn there, and dm_valid falls
       without a transfer.
     - The write side of the FIFO drops bins until the handshake has completed and a new symbol
       starts.
   * - ahb_*
     - A read that completes by edge 3 after rst_fab_n falls returns its data, and a write that
       completes by edge 2 takes effect.
     - ahb_hreadyout is 1, ahb_hresp is 0 (OKAY) and ahb_irq is 0, as AHB-Lite asks of a slave
       in reset. A transfer completes with OKAY in one cycle, a read returns 0 and a write has
       no effect. A transfer still in its wait states at edge 3 completes in the same way at
       edge 4, except that an ERROR response whose first cycle ends at edge 3 ends at edge 4
       with its second cycle (ahb_hreadyout 1, ahb_hresp 1).
     - A transfer whose address phase is sampled at edge 1 or 2 after rst_fab_n rises is
       ignored in the same way. Start the first transfer so that its address phase falls at
       edge 3 or later.
   * - fft_valid, fft_i, fft_q, fft_index
     - Bins are dropped from the fall of rst_smp_n.
     - Bins are dropped.
     - A symbol that starts at edge 1 after rst_smp_n rises is dropped whole and not counted. The
       write side starts at the first symbol start after the handshake.
   * - ts_sync
     - The count stops at the fall of rst_ts_n.
     - ts_sync is ignored.
     - The count starts from 0, but its flag stays low until ts_sync and rises six edges after
       it. ts_sync is ignored up to edge 2 after rst_ts_n rises, and at edge 3 too if the pin
       rose within the setup and hold window of edge 1, so send it at edge 4 or later.

Resets may be applied together, in any order and from any state, and each completes its own part
independently.

Each minimum length is at least four cycles of the slowest clock that must see the reset. For
rst_core_n and rst_fab_n the synchronizer then samples the low pin at three edges or more, one of
which may be lost to metastability, so every synchronous register sees the reset at one edge at
least. After rst_smp_n, clk_core must see write_live low, so rst_smp_n lasts four clk_core
cycles, five clk_smp cycles. write_live then stays low for at least 68 ns, which the clk_core
synchronizer samples at four edges or more even when its bound of 9.77 ns is taken up entirely.
rst_ts_n keeps the timestamp's flag low from the fall until six clk_ts edges after the next
ts_sync, which clk_core cannot miss.

rst_core_n must also outlast the FIFO flush that it starts. read_live falls after edge 3 of the
fall, and the read side's synchronizers take their first sample of the write side at edge 4
after the rise, which comes at least the pin's low time later. The write side's flush must have
reached clk_core by then. Otherwise the read side, whose pointer is 0 after the reset, takes a
write pointer from before the reset and delivers stale rows until the two pointers meet. The
flush takes at most 71.4 ns:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (ns)
   * - read_live falls, on an internal reset timed as a single-cycle path
     - 12.21
   * - read_live reaches the clk_smp synchronizer (crossing bound)
     - 9.77
   * - the first stage takes it at the next edge, or one edge later if that sample is lost
     - 19.53
   * - the second stage holds it, and the write side flushes at the next edge
     - 19.53
   * - write_live and the cleared pointer reach the clk_core synchronizer
     - 9.77
   * - clk_core skew between read_live and the synchronizer
     - 0.60

Six clk_core cycles (73.2 ns) cover it. read_live itself stays low until edge 6 after the rise at
the earliest, 97.7 ns or more, which clk_smp cannot miss.

Test mode
---------

With test_mode high the reset synchronizers are bypassed, so the tester drives each domain's reset
directly, and scan_out shows the chain ends. After test mode, apply all four resets.
