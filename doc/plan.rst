Kathakali-EQT plan and specification
====================================

Kathakali-EQT equalizes one DOCSIS 3.1 OFDMA upstream channel in 2K mode (50 kHz spacing, up to
1,900 active subcarriers). It sits between the channel's FFT and its demapper. Bins cross from the
FFT clock into the core clock through a dual-clock FIFO, are tagged from the burst map, and are
equalized two at a time by two lanes in step. Each lane reads one weight per bin from its
coefficient banks, equalizes and slices the bin, sends the result to the demapper and writes an
updated weight back. Preamble bins train the weights, and per-burst sums become timing, power and
MER reports that software reads over AHB-Lite.

This page is the specification. Port and register tables, collision rules and reset behaviour
are in :doc:`interface`. The floorplan is derived in :doc:`floorplan` and the constraints in
:doc:`constraints`.

Data flow
---------

.. code-block:: text

   clk_smp                 | clk_core                                              | clk_fab
   fft_* -> pair packer -> FIFO -> classifier -> lane 0 (2 banks) -> dm lane 0     |
                                  |  ^ map RAM  -> lane 1 (2 banks) -> dm lane 1   |
   map_* -------------------> map loader            |                              |
   clk_ts: ts_sync -> timestamp -> (Gray) -> stamp  v                              |
                                       preamble estimator -> report unit -> reports, modem table
                                                               ^ CORDIC            |
                                                  AHB slave reads every SRAM on port 1

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress FIFO
     - ``ingress_fifo``
     - clk_smp, clk_core
     - Packs bins into pairs, flags symbol starts, crosses 16 pairs into clk_core
   * - Classifier
     - ``classifier``
     - clk_core
     - Issues pairs, reads the map, tags each bin with its role and burst, activates maps
   * - MAP loader
     - ``map_loader``
     - clk_core
     - Checks incoming maps and stores them in four slots of the map RAM
   * - Lane
     - ``eq_lane`` (two)
     - clk_core
     - Equalizes, slices, updates the weight, buffers the output
   * - Coefficient unit
     - ``coef_unit`` (one per lane)
     - clk_core
     - Channel estimate and the weight conj(H)/\|H\|^2 for preamble bins
   * - Preamble estimator
     - ``preamble_estimator``
     - clk_core
     - Phase-slope, rotation, power and MER terms, one open burst at a time
   * - CORDIC
     - ``cordic``
     - clk_core
     - Vectoring CORDIC, shared by all bursts
   * - Report unit
     - ``report_unit``
     - clk_core
     - Burst sums, report queue and modem table writes
   * - AHB slave
     - ``ahb_slave``
     - clk_fab
     - Registers, read registers on port 1 of every SRAM, wait states
   * - Timestamp
     - ``timestamp``
     - clk_ts, clk_core
     - DOCSIS timestamp counter and its Gray crossing

Numbers and arithmetic
----------------------

Every value is a two's-complement integer. The functions below are used throughout, and the
reference model (``model/kathakali_model.py``) implements them exactly as written.

.. list-table::
   :header-rows: 1

   * - Function
     - Definition
   * - ``x >>> s``
     - arithmetic right shift, rounding toward minus infinity
   * - ``rnd(x, s)``
     - ``(x + 2**(s-1)) >>> s`` for s > 0, and x for s = 0
   * - ``satN(x)``
     - x clamped to the N-bit signed range, -2**(N-1) to 2**(N-1)-1
   * - ``plog(x)``
     - for x > 0, 8e + m, where e is the index of the highest set bit of x and m the three bits
       below it (missing bits read as 0); plog(0) = 0
   * - ``sign(k)``
     - the known BPSK value of subcarrier k: -1 when the parity of (k AND PREAMBLE_MASK) is odd,
       else +1

A bin y = (yi, yq) is 16 bits a component, with full scale at 2**15. A weight w = (wi, wq) is
16 bits a component with unity at 2**12 (range -8 to 8). A channel estimate h has the format of a
bin.

Equalizer and slicer
~~~~~~~~~~~~~~~~~~~~

The lane multiplies each bin by its weight and rounds back to the bin format::

   zi = sat16(rnd(wi*yi - wq*yq, 12))
   zq = sat16(rnd(wi*yq + wq*yi, 12))

The slicer decides each axis separately on a rectangular grid. For a burst of b bits a symbol
(1 to 12), the I axis carries bi = (b+1) div 2 bits and the Q axis bq = b div 2 bits. An axis of n
bits has 2**n levels spread evenly over full scale. With u = z + 32768 (0 to 65535), the decision
keeps the top n bits of u, sets the next bit and clears the rest, then subtracts 32768 again. An
axis with n = 0 decides 0. Odd b therefore gives a rectangular, not a cross, constellation. This
decision feeds only the weight update and the MER sums. The demapper receives z.

A pilot's decision is the known value ``(sign(k) * PILOT_AMPLITUDE, 0)``, with PILOT_AMPLITUDE
from 0 to 32767.

Weight update
~~~~~~~~~~~~~

Data and pilot bins update their weight by decision-directed LMS on 8-bit error and data::

   e  = d - z                           (17 bits a component)
   e8 = sat8(e >>> 6)
   y8 = y >>> 8
   gi = e8i*y8i + e8q*y8q
   gq = e8q*y8i - e8i*y8q
   wi' = sat16(wi + rnd(gi, 4 + MU_SHIFT))
   wq' = sat16(wq + rnd(gq, 4 + MU_SHIFT))

MU_SHIFT is a register (0 to 15, reset value 4).

Channel estimate and weight
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A preamble bin's least-squares estimate is ``p = (sat16(sign(k)*yi), sat16(sign(k)*yq))``. With a
one-symbol preamble h = p. With a two-symbol preamble the first symbol writes p itself into the
bank, and the second symbol reads it back as h1 and forms ``h = ((h1i + pi) >>> 1, (h1q + pq) >>> 1)``.

The coefficient unit turns h into a weight::

   P  = hi*hi + hq*hq                   (unsigned, at most 2**31)
   if P = 0: w = (0, 0)
   s  = number of leading zeros of P as a 32-bit word (0 to 31)
   N  = ((P << s) mod 2**32) >> 22      (10 bits, 512 to 1023)
   R  = floor(2**19 / N)                (512 to 1024)
   wi = sat16(round(hi * R * 2**(s-14)))
   wq = sat16(round(-hq * R * 2**(s-14)))

where round(v) is floor(v + 1/2), which for s >= 14 is the exact product and for s < 14 is
rnd(hi*R, 14-s). A bin with h = (16384, 0) gives w = (8192, 0), a gain of 2.

Bursts, pilots and roles
------------------------

A frame is K consecutive symbols (1 to 255). A burst owns a run of consecutive minislots
(8 subcarriers each) for the whole frame. Its first P symbols (1 or 2) are preamble and the rest
data. In data symbols, the first subcarrier of each minislot (k mod 8 = 0) is a pilot in the
burst's data symbols 0, 4, 8 and so on, counted from its first data symbol.

.. list-table::
   :header-rows: 1

   * - Role
     - Bank read gives
     - Bank write
     - Demapper word carries
   * - Data
     - weight w
     - LMS update w'
     - z
   * - Pilot
     - weight w
     - LMS update w' against the known pilot
     - z
   * - Preamble, P = 1
     - (unused)
     - weight from h = p
     - the bin y, unequalized
   * - Preamble, first of two
     - (unused)
     - the estimate p itself
     - the bin y
   * - Preamble, second of two
     - h1
     - weight from the averaged h
     - the bin y

The last preamble symbol of a burst (symbol 0 for P = 1, symbol 1 for P = 2) is its *final
preamble symbol*. Its bins give the burst's channel sums.

A probe burst writes its final estimate h, not a weight, in its final preamble symbol. From the
first bin after its last final-preamble bin the banks are *frozen*: no bin writes them until
software clears the freeze (IRQ_STATUS.FREEZE). Freezing raises ahb_irq when enabled. The MAP
processor is expected to schedule no burst while the banks are frozen. A burst any of whose bins
is processed while frozen is equalized with the frozen contents and flagged in its report.

Ingress
-------

The FIFO's write side runs on clk_smp. A bin is accepted in every cycle with fft_valid high. Its
subcarrier index is fft_index (0 to 2047). A symbol starts at the first bin after rst_smp_n and
at every bin whose index is not larger than the previous bin's index. rst_core_n does not reset the
write side, so after its flush the next symbol start is found by the index rule against the last
bin before it, even one that the flush dropped. Only rst_smp_n makes the next bin a symbol start.

Bins are packed into pairs: an entry holds an even subcarrier 2j and the odd one 2j+1. An even bin
waits for its partner. The entry is written with one half only when the next valid bin is not
k+1, when fft_valid is low in the next cycle, or when the bin is odd and its partner did not
precede it. Each entry carries the pair index j, a valid bit for each half, a symbol-start flag
(set when either bin started a symbol; a symbol start always closes the pending half pair first),
and an overflow flag.

The FIFO holds 16 entries, and the head register that the classifier reads holds one more. With
dm_ready low on both lanes, 27 pairs of a symbol are taken (16 entries, the head and 10 credits a
lane) and the 28th is the first dropped. When a pair completes and the FIFO is full, that bin and
the rest of its symbol are dropped. The write side sets the overflow flag in the next entry it
writes, at the next symbol start, and the core counts one truncated symbol (OVERFLOW_COUNT,
STATUS.FIFO_OVERFLOW). If the FIFO is still full at that symbol start, the run of truncated
symbols counts once. At the FFT's peak rate of 0.625 pairs a core cycle, the FIFO and the two output buffers absorb a
dm_ready low time of at least 20 core cycles without loss. An entry that holds one bin takes an
issue cycle like a pair, so a bin whose partner is not sent counts as a whole pair. Lone bins sent
back to back at the full clk_smp rate overflow the FIFO. An FFT that sends bins in index order,
with fft_valid low in the cycle of each skipped index, stays within the rate.

Pairs issue to the lanes in order, one a cycle, when the FIFO holds an entry and both lanes hold an
output credit. Once issued, a bin never waits.

Burst map
---------

The MAP processor sends each map as a stream of 32-bit words, one per cycle with map_valid and
map_ready both high. A map for n bursts has 46 + n words in this order:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0, header
     - bits 31:24 marker 0xA5, bits 20:16 n (1 to 16), bits 15:8 K (1 to 255), other bits 0
   * - 1, start
     - the frame's start time, in timestamp counts
   * - 2 to n+1, descriptors
     - bits 8:0 modem (0 to 511), bits 12:9 b (bits a symbol, 1 to 12), bits 14:13 P (1 or 2),
       bit 15 probe, bits 31:16 zero
   * - n+2 to n+44, contexts
     - minislots 6i to 6i+5 of word i (0 to 42; word 42 holds minislots 252 to 255): minislot
       6i+j uses bits 5j+4:5j. Bit 5j+4 marks the minislot assigned, bits 5j+3:5j give its burst
       (0 to n-1) and are ignored when it is not. Bits 31:30 of every word and bits 29:20 of
       word 42 are reserved (zero).
   * - n+45, check
     - the XOR of all earlier words of the map

The loader stores each map in one of four 64-word slots of the map RAM (slot base 64s): the
header at offset 0, the start time at 1, descriptor i at 2+i, context word i at 18+i and the check
word at 61. A map is usable once its check word is written. map_ready is low while no slot is
free, while the loader is in reset (see :doc:`interface`), while look-ups keep the loader's buffer
full (see `MAP loader and classifier`_), and from each check word until that word is written into
the map RAM, because the next header is taken only then (two cycles without look-ups).

A map is rejected (STATUS.MAP_REJECTED, its slot freed) when its header is wrong, a descriptor has
b outside 1 to 12, P outside 1 to 2 or nonzero high bits, a context names a burst n or above, a
burst's minislots do not form one unbroken run, a reserved bit is set, or the check word differs.
A burst that owns no minislot is accepted, and it reports as a burst with no final-preamble bin
(see `Burst sums and reports`_). After a bad header the loader drops words until a word with the
marker arrives. A map rejected for a later word is taken whole, all 46 + n words, and the next
word is read as a header.

Each symbol is stamped at its first bin with ``stamp = TIMESTAMP - INGRESS_LATENCY`` (mod 2**32).
At every symbol start the oldest pending map is compared with ``d = stamp - start``, read as a
signed 32-bit number. With ``-SYMBOL_HALF <= d < SYMBOL_HALF`` the map becomes current at this
symbol, which is the frame's symbol 0. With d at or above SYMBOL_HALF the map has missed its symbol:
it is discarded (STATUS.MAP_LATE) and the next pending map is tried at the same symbol. With d
below -SYMBOL_HALF the map waits. No map becomes current while the timestamp is invalid.

The classifier does not wait for a symbol start to find a late map. Between symbols it compares
the oldest pending map with the running stamp (TIMESTAMP - INGRESS_LATENCY) and discards it as
soon as d reaches SYMBOL_HALF. The running stamp only grows, so this discards exactly the maps that
the next symbol start would find late, and the next map's descriptors are loaded before that
symbol starts instead of stalling its first pair.

A current map ends after its K-th symbol, or when another map becomes current. Bins of a
symbol with no current map, and bins of unassigned minislots, are dropped and counted
(DROP_COUNT). They produce no demapper word.

Burst numbers are local to a map. The sums of a frame are finished and written out within 600
core cycles of its end, well before the next frame's first data symbol (at least 1,638 cycles
later), so two frames never share a burst's sums.

Lane pipeline
-------------

Both lanes take one bin each per core cycle, in step. Cycle 0 is the FIFO read.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - FIFO read of a pair
   * - 1
     - map RAM read of the pair's context word; symbol stamp and map activation
   * - 2
     - classify: assigned, burst, descriptor, role, pilot, freeze; tagged bin registered
   * - 3
     - bank address and chip select driven to port 0 from the tagged bin
   * - 4
     - SRAM read, data after the falling edge, registered beside the macro
   * - 5 to 7
     - complex multiply, three stages; in parallel the estimate h (ready at the end of cycle 5)
   * - 8
     - round, saturate, slice; word written into the output buffer
   * - 9
     - dm_valid high with the word (output latency 9 cycles with an empty buffer)
   * - 9 to 12
     - error, 8-bit LMS product in two stages, add
   * - 6 to 17
     - coefficient unit for preamble bins
   * - 18
     - write-back to the bank (L = 15 clock edges after the read)

L is odd, so while bins stream the write-back meets a read of the other bank, and both banks are
busy in every cycle. A write-back that meets a read of its own bank (after an index jump by an even
number of pairs) waits in a one-entry buffer in front of that bank and retires in the first cycle
in which the bank is neither read nor written. In a contiguous stream that is the next pause of the
stream, at most the FIFO's backlog (under 50 cycles) later, against a subcarrier's return a symbol
(over 1,600 cycles) later, so no read hits the buffered address.

The issue waits only when a pair's read would find its bank's buffer occupied with another
write-back arriving in the same cycle, which would overflow the buffer. Each lane computes this
three cycles ahead (``bank_hold``) from its buffer, its write-backs in flight and the banks of the
pairs already issued. It needs an even index jump while a write-back is already held, so it is
rare, and the workload's throughput figure includes it.

Each lane's output buffer holds 10 words, enough for every bin in flight, so with dm_ready high
the issue never waits for a credit.

A demapper word is 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:32
     - I (z for data and pilot, y for preamble)
   * - 31:16
     - Q
   * - 15:5
     - subcarrier index k
   * - 4:1
     - code: b (1 to 12) for data, 13 for a pilot, 14 for a preamble bin
   * - 0
     - symbol start: the lane's first word of a symbol

Burst sums and reports
----------------------

The estimator takes both lanes' final-preamble bins, in index order. Because a burst owns one run
of minislots, only one burst is open in a symbol at a time. With ``r(v) = v >>> 8`` (8 bits):

- Phase slope: for each pair of final-preamble bins of one burst with indices k and k+1 in the
  same symbol, ``S += r(h[k+1]) * conj(r(h[k]))``, each product component shifted ``>>> 4``
  before it is added (24-bit sums).
- Rotation (P = 2 only): for each final-preamble bin, ``Q += r(p2) * conj(r(h1))``, where p2 is the
  second symbol's estimate, each component ``>>> 4`` (24-bit sums).
- Power: ``W += (r(hi)**2 + r(hq)**2) >>> 4`` (24 bits) and the bin count n.
- Summary: the largest ``(|wi| + |wq|) >> 9`` (8 bits) of the weights the coefficient unit
  computed for the burst. A probe's summary is taken from the weights computed from its h,
  although the banks receive h itself.

A burst that has no final-preamble bin in its frame (its preamble is cut off by the frame's end)
reports modem 0 and probe 0 with angles and power of 0, and does not update the modem table. Its
frozen bit and MER are formed as for any other burst (MER 48 when no data bin came). A burst's
final preamble symbol must hold at least two of its pairs, so that two bursts never close in
consecutive cycles; a minislot alone holds four.

When the burst's run ends (another burst, a symbol start or a frame end), each complex sum is
normalized: both components are shifted right by the smallest s >= 0 at which both fit in 11
signed bits. Power becomes ``plog(W) - plog(n)`` (9 bits signed). The CORDIC turns the two
normalized sums into angles in units of pi/2**15 (16 bits signed, timing angle from S, frequency
angle from Q; an all-zero sum gives angle 0).

Data bins (not pilots) add ``e8i**2 + e8q**2`` to the burst's error sum and
``(r(di)**2 + r(dq)**2) >> 6`` to its reference sum, both saturating at 24 bits. At the frame's end
``MER = plog(reference) - plog(error) + 48`` (9 bits signed).

CORDIC
~~~~~~

The CORDIC works in vectoring mode on x = 16 * xn and y = 16 * yn (xn, yn the normalized
components), with 20-bit registers and an angle z of 16 bits, wrapping.

1. If x < 0: with y >= 0, (x, y, z) = (y, -x, 16384); else (x, y, z) = (-y, x, -16384).
   Otherwise z = 0.
2. For i = 0 to 13: with y >= 0, (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i]); else
   (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i]).

A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The result is z.

Report queue and modem table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every burst of a frame gets one 64-bit report, in burst-number order, in the report queue. The
queue has two halves of 128 reports (one SRAM each, report r at words 2r and 2r+1).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:16
     - timing angle
   * - 0
     - 15:0
     - frequency angle
   * - 1
     - 31:23
     - modem
   * - 1
     - 22
     - probe
   * - 1
     - 21
     - frozen (some bin of the burst was processed while the banks were frozen)
   * - 1
     - 20:12
     - power
   * - 1
     - 11:3
     - MER
   * - 1
     - 2:0
     - zero

Reports of a frame are placed when the frame starts. Hardware fills one half at a time. At a
frame start, if the half being filled already holds REPORT_THRESHOLD reports or more, or cannot
take all of the frame's reports, hardware closes it and moves to the other half if software has
released it. A closed half becomes ready for software (REPORT_STATUS, IRQ_STATUS.REPORT_READY) once
every frame placed in it is written. Software reads a ready half and releases it by writing
REPORT_STATUS.

If the other half is not released, the frame's reports are lost and counted (REPORT_LOST_COUNT,
STATUS.REPORT_LOST), and the closed half stays the half being filled. The next frame goes to it
once software has released it, and to the other half if only that one is released, so that
software can read the halves in order.

The modem table holds one 64-bit entry per modem, updated by each of its bursts when the frame's
reports are written: the low word as report word 0, and the high word with power in bits 24:16 and
the summary in bits 7:0. Both words of an entry are written in the same cycle.

Timestamp
---------

The timestamp counts clk_ts cycles in 32 bits. A clk_ts edge with ts_sync high restarts it at 0,
so that the count always equals the number of clk_ts edges since that edge. The count crosses into
clk_core as a Gray code with a valid flag. The flag is low from the ts_sync edge until six edges
later, and the count jumps in the middle of that time. A reset of either side clears the flag.
After rst_ts_n the count starts from 0, but the flag stays low until ts_sync restarts it, because
a count from the reset is not system time. It then rises six edges after that ts_sync edge. While
the flag is low, TIMESTAMP holds its last value and STATUS.TIMESTAMP_VALID is low.

Throughput and latency
----------------------

Both lanes together take 2 bins a core cycle, 163.84 M bins/s, against the FFT's peak of
102.4 M bins/s. The bench measures throughput over a stretch in which the FIFO never runs empty.
The latency from the FIFO read to dm_valid with dm_ready high is 9 cycles against the limit of 12.
The bench cannot see the FIFO read, so it bounds the latency from the FFT port, and its figure
counts crossing cycles and errs high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Contents
   * - clk_core
     - 12.20703125
     - classifier, lanes, estimator, CORDIC, report unit, SRAM port 0, FIFO read side
   * - clk_smp
     - 9.765625
     - FIFO write side and pair packer
   * - clk_fab
     - 24.4140625
     - AHB slave and registers, SRAM port 1 and its read registers; rising edges on every other
       clk_core edge
   * - clk_ts
     - 97.65625
     - timestamp counter
   * - clk_scan
     - 40
     - every register, shift mode only, on all four clock ports

Resets
~~~~~~

Each clock has its own active-low reset: rst_core_n, rst_smp_n, rst_fab_n and rst_ts_n. Every
clock must run while any reset is low, because the clk_core and clk_fab reset synchronizers
sample their pins on the clock and have no reset of their own. The effect of each reset alone at
the ports, what survives it and its minimum length are in :doc:`interface`.

rst_core_n and rst_fab_n are taken on both edges by ``reset_sync_clocked``: two synchronizing
registers, and for clk_core a third. The internal reset therefore leaves a register at a clock
edge and reaches every register of its domain on an ordinary single-cycle path, timed by recovery
and removal where a register clears asynchronously and by setup and hold where it resets
synchronously. Counting edge 1 as the first rising edge of the clock after the pin falls, the
registers take their reset values as follows. Each may be one edge later if the pin falls within
the setup and hold window of edge 1.

.. list-table::
   :header-rows: 1

   * - Registers
     - Reset
     - Reset value from
   * - clk_core port registers map_ready and dm_valid
     - synchronous, from the port reset (the second register)
     - edge 3
   * - other clk_core registers
     - asynchronous, from the third register
     - just after edge 3
   * - clk_core registers that drive SRAM pins or that clk_fab reads
     - synchronous, from the third register
     - edge 4
   * - every clk_fab register
     - synchronous
     - edge 3
   * - the AHB slave's clk_core copies of the port-0 writes, and ``hit_last``
     - none, reloaded at every edge
     - (never)

Four rules follow from the hazards of a reset that acts between clock edges.

- A register that drives an SRAM pin resets synchronously, and no SRAM pin depends on an
  asynchronously cleared register without a register in between. The pins therefore move only on
  clock edges, and the last access, issued at edge 3 from state older than the reset, completes at
  edge 4 as written. A reset never writes a half-cleared address.
- clk_core and clk_fab read each other's registers without synchronizers: configuration and
  posted writes in one direction, status, counts, frozen, TIMESTAMP and the report-half state in
  the other. Each of these resets synchronously, so a reset of one domain changes what the other
  samples only at a clock edge, on a path timed like any other between the two clocks. The
  collision copies in the AHB slave have no reset and follow the port-0 pins at every edge, so
  the last write, latched at edge 4, is still compared with a port-1 read.
- A port's handshake register takes its reset value at the edge after which the logic behind the
  port is in reset, so no port takes a transfer while that logic is in reset. In clk_core the port
  registers reset from the second register, one edge ahead of the logic.
- Release takes the same paths. clk_core leaves reset at edge 4 after the pin rises, and its port
  registers with it. clk_fab leaves reset at edge 3 after the pin rises.

rst_smp_n and rst_ts_n pass ``reset_sync``, which asserts at once and releases at the second edge
of its clock. This is safe because no clk_smp or clk_ts register reaches an SRAM pin, a port or
another clock domain except through a two-stage ``sync_cell``: clk_smp sends only write_gray and
write_live, and clk_ts only count_gray and count_valid. The FIFO rows have no reset and are read
on clk_core only behind a synchronized pointer. The receiving side uses a synchronized count only
while its flag has stayed high for one more cycle (see `Crossings`_), so a count that jumps in
reset is never used.

In test mode every reset synchronizer is bypassed, so that the tester drives each domain's reset
directly. Apply all four resets after test mode.

Crossings
~~~~~~~~~

clk_smp and clk_ts are asynchronous to everything else. The FIFO crosses its write and read
pointers as Gray codes through two-stage ``sync_cell`` synchronizers. Each side also has a live
flag: the write side's ``write_live`` and the read side's ``read_live`` form a four-phase flush
handshake.

1. After a write-side reset, write_live is low and the write pointer 0. The write side waits to
   see read_live low, then raises write_live, then waits to see read_live high before it writes.
   It starts writing at the next symbol start.
2. The read side follows write_live. While it sees write_live low, it holds its read pointer at 0,
   treats the FIFO as empty and lowers read_live. When it sees write_live high with read_live low,
   it raises read_live.
3. After a read-side reset read_live is low. The write side, seeing read_live fall while it is
   live, lowers write_live, clears its pointer and drops bins, and step 1 follows. rst_core_n
   lasts until this flush has reached clk_core (see :doc:`interface`), so the first write
   pointer that the read side samples after its reset is 0.

Pointers are used only while both flags are high, so a pointer that jumps in reset is never read.
A reset on one side moves its flag and its Gray count at the same instant, so one clock edge can
catch the old flag with new count bits. Each receiving side therefore holds every synchronized
pointer and count for one more cycle and uses it only if the flag is still high then. Every
crossing path into clk_core is bounded to 9.765625 ns, less than one clk_core period, so the flag's new value
reaches the first synchronizer stage at most one edge after the last count bit, and the held cycle
covers it. The FIFO therefore never looks non-empty after a write-side reset, and no stamp is
taken from a count that moved in rst_ts_n. The FIFO's storage words are read on clk_core only
behind a synchronized pointer.

clk_fab is synchronous to clk_core. Paths between them are timed, with the 0.3 ns port alignment
added to the uncertainty in both directions.

Unit interfaces
---------------

These are the internal buses of the top level, all on clk_core unless marked. Every unit's
output listed here is a register, except the MAP loader's offered word, which a register selects
from two.

Ingress FIFO to classifier
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - fifo_valid
     - 1
     - the FIFO holds an entry
   * - fifo_entry
     - 78
     - {overflow, symbol_start, pair_index[9:0], even_valid, odd_valid, even_i, even_q, odd_i,
       odd_q}, the head entry
   * - fifo_pop
     - 1, in
     - remove the head at this edge

MAP loader and classifier
~~~~~~~~~~~~~~~~~~~~~~~~~

The classifier owns port 0 of the map RAM. Its own look-ups come first, then the loader's writes,
then descriptor loads, except that descriptor loads go ahead of writes while a map activation waits
for them. A context word is read only when the pair needs a different word from the last one.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - map_write_valid, map_write_address[7:0], map_write_data[31:0]
     - loader to classifier
     - a word to write
   * - map_write_done
     - classifier to loader
     - the word offered in the last cycle was written; the loader drops it at this edge
   * - pending_valid, pending_slot[1:0], pending_start[31:0], pending_frames[7:0], pending_bursts[4:0]
     - loader to classifier
     - the oldest complete map not yet current
   * - pending_take, pending_drop
     - classifier to loader
     - the pending map becomes current, or is discarded as late
   * - current_release
     - classifier to loader
     - the current map has ended; its slot is free
   * - map_rejected
     - loader
     - one-cycle pulse for STATUS.MAP_REJECTED

The loader offers one word of its four-word buffer at a time. The classifier writes the offered
word in any cycle that neither a look-up nor a waiting activation's descriptor load takes, and
reports the write one cycle later on map_write_done, a register. The loader drops the written word
at the edge after that report and meanwhile offers the word behind it (entry 1), so a stream is
still written at one word a cycle. The grant waits on the look-up of the FIFO head, which sits
across the die, and the register keeps that path out of the loader's buffer, map queue and
map_ready. In the example below, look-ups take cycles 0 and 3.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port 0
     - map_write_done
     - Word offered
   * - 0
     - look-up
     - 0
     - A, entry 0
   * - 1
     - write A
     - 0
     - A, entry 0
   * - 2
     - write B
     - 1
     - B, entry 1 (A leaves at the end of the cycle)
   * - 3
     - look-up
     - 1
     - C, entry 1 (B leaves)
   * - 4
     - write C
     - 0
     - C, entry 0

Look-ups are never delayed, because the grant follows from them in the same cycle, and pairs issue
without regard to the loader, so the lanes' rate and the FIFO's margin do not depend on map writes.
No word is lost or written twice, because a word is offered until its write is reported, and the
report moves the offer past it in the cycle in which the word leaves. A written word holds its entry
for that one cycle. With the MAP stream at one word a cycle the buffer therefore holds two words,
and each look-up during the stream adds one that stays until the stream pauses. The second such
look-up fills the buffer, and from then on map_ready falls for one cycle at each look-up. A
contiguous symbol needs a new context word only every 24 pairs, so a map loses cycles mainly while
pairs of scattered minislots issue back to back. In the bench's collide run, with look-ups at every
other pair and then at every pair of a draining backlog, map_ready is low for 36 cycles of a 47-word
map. A map becomes pending one edge after its check word is written, and the next map's header can
be taken one edge later.

Classifier to lanes
~~~~~~~~~~~~~~~~~~~

One tagged bin per lane per cycle, from registers, at the start of cycle 3. Lane n takes the even
bin (n = 0) or the odd bin (n = 1) of the pair.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - bin_valid
     - 1
     - a bin is present
   * - bin_index
     - 11
     - subcarrier k
   * - bin_i, bin_q
     - 16 each
     - the bin y
   * - bin_role
     - 3
     - 0 data, 1 pilot, 2 preamble P = 1, 3 preamble first of two, 4 preamble second of two
   * - bin_bits
     - 4
     - b of the burst
   * - bin_probe
     - 1
     - the burst is a probe
   * - bin_write
     - 1
     - the bank may be written (low while frozen)
   * - bin_negate
     - 1
     - sign(k) = -1
   * - bin_start
     - 1
     - the lane's first word of a symbol
   * - bin_burst
     - 4
     - burst number

The classifier counts each lane's credits itself: 10 at reset, one less per bin issued to the lane,
one more per dropped bin and per word sent (lane_sent from the lane, dm_valid and dm_ready both
high).

Lanes to estimator
~~~~~~~~~~~~~~~~~~

Each lane gives three taps, each from registers, for the bin that entered it at cycle 3:

.. list-table::
   :header-rows: 1

   * - Tap
     - Valid in cycle
     - Signals
   * - estimate
     - 6
     - est_valid (final-preamble bin), est_index[10:0], est_burst[3:0], est_h_i, est_h_q (16 each),
       est_rotation (P = 2), est_first_i, est_first_q, est_second_i, est_second_q (8 each:
       r(h1), r(p2))
   * - error
     - 10
     - err_valid (data bin, not a pilot), err_burst[3:0], err_e_i, err_e_q (e8), err_d_i,
       err_d_q (r(d))
   * - summary
     - 18
     - sum_valid (final-preamble bin), sum_burst[3:0], sum_value[7:0]

Classifier events
~~~~~~~~~~~~~~~~~

Alongside the bins, the classifier sends per-pair events, delayed to cycle 6:
event_burst_valid with event_modem[8:0], event_probe and event_burst[3:0] at the first
final-preamble pair of each burst, and event_frame_end and event_frame_start with
event_frame_bursts[4:0] at the first pair of a symbol that ends or starts a frame, and
event_frozen with event_frozen_burst[3:0] for every pair of an assigned burst classified while the
banks are frozen. The report unit
acts on a frame end only 12 cycles after the event, once the last error and summary taps of the
frame have passed.

Estimator, CORDIC and report unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator hands each closed burst to the report unit as one record: burst number, modem,
probe, the four normalized components, power and summary. It also passes each data bin's error
and reference terms with the burst number. The report unit owns port 0 of both report SRAMs and
both modem-table SRAMs and drives the CORDIC (start, x, y in; done, angle out).

AHB slave
~~~~~~~~~

The AHB slave owns port 1 of every SRAM through one read register per macro, and the registers
in :doc:`interface`. The nine read registers drive one 32-bit read bus. Each
SRAM wrapper gates its read register with the slave's registered select and ORs it into the bus
from the macro before it, in their order along the die: modem low, coefficient banks 3 to 0,
report halves 1 and 0, and the burst map SRAM, whose wrapper hands the bus to the slave. A read of
the modem table reads both words, and the slave keeps the high word's fields from that macro's
read register directly. Configuration registers are on clk_fab and are read directly by clk_core
logic. Status and counters are on clk_core and read directly by clk_fab logic.

A memory read is checked against the port-0 writes of the macros that it reads. Each SRAM latches
both ports at rising edges and uses the array in the low half of the port's clock. Port 0 writes
from the falling edge of clk_core to the next rising edge, and port 1 reads in the low half of
clk_fab, with its data after the falling edge. The table counts clk_core edges from the clk_fab
edge that ends the address phase.

.. list-table::
   :header-rows: 1

   * - clk_core edge
     - Port 1
     - Port 0 write of the same address
     - AHB slave
   * - 0 (clk_fab)
     -
     -
     - Port-1 select and address registered
   * - 2 (clk_fab)
     - First read latched
     - Latched here, it writes from 2.5 to 3 and ends as the read starts
     - Copies of the port-0 write strobes and addresses loaded (at every clk_core edge)
   * - 3
     - First read uses the array from 3 to 4
     - Latched here, it writes from 3.5 to 4, inside the read
     - Compare of the copy from edge 2 registered (``hit_last``)
   * - 4 (clk_fab)
     - First read's data in the read register, second read latched
     -
     - A match from edge 2 (``hit_last``) or edge 3 (the copy itself) discards the first read, and
       the check repeats at edge 6 for the second read and the writes of edges 4 and 5
   * - 6 (clk_fab)
     -
     -
     - Read data registered onto ahb_hrdata, ahb_hreadyout high

The second read uses the array from 5 to 6, after both writes, so it returns the new value. A
write latched at edge 1 or earlier ends before the first read starts, and one latched at edge 4
starts half a cycle after it ends. The second read is made for every memory read and is simply
not used when the first one meets no write. The compare starts at the clk_core copies, so the
path from the FIFO head through the classifier's port-0 address ends within clk_core, and only
the compare crosses into clk_fab.

Size
----

The planned size of each unit is the count of its synthesized netlist, since the first estimates
left out most of the arithmetic. The counts come from ``flow/synth.tcl`` at commit 2064668 (ABC
mapping with area recovery under an 8,000 ps delay target, run 10), before scan, clock trees and
repair. Each lane's count includes its coefficient unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesized cells
   * - ingress FIFO
     - 3,000
     - 3,484
   * - classifier and MAP loader
     - 3,500
     - 5,719
   * - preamble estimator
     - 2,500
     - 15,126
   * - CORDIC
     - 1,000
     - 1,567
   * - lanes, each with its output buffer and coefficient unit
     - 12,500 each
     - 22,503 and 22,436
   * - of which the coefficient unit
     - 4,500
     - 5,280
   * - of which the complex multiplier
     - (in the lane)
     - 10,015 and 9,984
   * - report unit
     - 3,000
     - 6,889
   * - AHB slave and read registers
     - 3,000
     - 2,025
   * - timestamp
     - 800
     - 623
   * - SRAM wrappers and reset synchronizers
     - (none)
     - 605

The design synthesizes to 80,990 cells and 559,835 um2 of standard cells. The first estimate of
about 41,800 cells missed the estimator's twenty exact 8-bit products and squares a cycle, the
lanes' complex multipliers, and the report unit's per-burst sums. LANES = 2 is the smallest legal
value, so the size cannot be brought down by the lane count.

``LANES`` is a parameter of ``kathakali_eqt`` whose only legal value is 2. Any other value stops
elaboration with an error in Yosys (read_slang), Verilator and Icarus Verilog. A third lane would
need its own pair of banks, a third demapper lane and a new pair packing, none of which is
specified here.
