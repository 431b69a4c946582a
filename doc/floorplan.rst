Floorplan
=========

The block is a flat strip, five times as wide as it is high, between the FFT
on its north edge and the demapper on its south edge. Its nine SRAMs stand in
two rows. The four coefficient banks form the middle of the south row, with
the two report SRAMs west of them. The burst map SRAM stands at the west end
of the north row and the two modem-table SRAMs at its east end, so the centre
of the north half is free for the ingress FIFO, the classifier and the
estimator, and each lane grows north from its own banks.
The flow scripts ``flow/floorplan.tcl``, ``flow/macros.tcl`` and
``flow/pins.tcl`` build it, and ``flow/pdn.tcl`` adds the taps and the power
grid. Every figure below is a setting in ``flow/settings.mk``.

Outline
-------

The core holds the standard cells and the macros at 45% utilization. You get
the core area from the synthesized netlist as the sum of cell and macro area
divided by 0.45. The die height follows from that area, the 5:1 aspect of the
die and the core margins, and the core sides are then rounded to whole sites
(0.46 um) and whole rows (2.72 um).

The core margin is 10.12 um (22 sites) east and west and 10.88 um (4 rows)
north and south. It holds the pins and the ends of the supply straps.

.. table:: Outline frozen at RTL freeze

   ==========================  ==================
   quantity                    value
   ==========================  ==================
   standard-cell area          600,463 um2
   macro area                  2,279,368 um2
   core                        5701.24 x 1123.36 um
   die                         5721.48 x 1145.12 um
   utilization                 44.97%
   ==========================  ==================

The outline was computed afresh at every run until RTL freeze, from the
netlist of that time (86,878 cells). ``FLOOR_DIE`` now holds it, so a smaller
netlist leaves the die as it is. The netlist of the area mapping (559,835 um2
of cells, run 10) fills 43.5% of the core.
The check then holds the die to that outline instead of holding the
utilization to 45%.

Macros
------

No SRAM is rotated, because its pins sit on the tracks of the unrotated view.
Port 0 has its pins on the bottom edge (met4) and on the west side (met3), and
port 1 mostly on the top edge (met4) and the east side (met3). Some port-1
address bits sit elsewhere in the kit's LEF: on the 1 KB macro addr1[4:7] on
the bottom edge and addr1[1:3] low on the east side, on the 2 KB macro
addr1[7:8] on the bottom edge and addr1[2:6] low on the east side. Mirrored,
these face the port-0 side, and their nets climb the side gaps. The coefficient banks
and the report SRAMs are mirrored about the x axis (MX), so that port 0 faces
the logic above them and port 1 the south edge. The north row stands upright
(R0), with port 0 facing down and port 1 facing the north edge.

.. table:: SRAM placement

   ======================  ==============  ===========  =================================
   instance                macro           orientation  place
   ======================  ==============  ===========  =================================
   u_coef_bank0, 1         2 KB, 32x512    MX           south row, west of the centre
   u_coef_bank2, 3         2 KB, 32x512    MX           south row, east of the centre
   u_map_ram               1 KB, 32x256    R0           north row, west end
   u_report_ram0, 1        1 KB, 32x256    MX           south row, west of u_coef_bank0
   u_modem_low, u_modem_high  2 KB, 32x512 R0           north row, east end
   ======================  ==============  ===========  =================================

The report SRAMs first stood in the north row beside the burst map. Their
east end (1610.92 um) then overlapped lane 0's west bank (from 1310.54 um), so
between x = 1310 and 1611 the band between the rows was only 223 um high, and
every net between the west end (the AHB slave, the MAP stream, the map loader
and the report SRAMs) and the rest of the block crossed there. Placed with
timing weights at density 0.45, the probe global route overflowed on 5,154
edges, worst in the 100 um tiles at x = 1200 to 1900 (runs/11). In the south
row the report SRAMs stand where the placement left the south-west empty, the
band above coef_bank0 is 620 um high. A band of the same 223 um height and
300 um length remains between the burst map SRAM and report_ram0 at the west
end, which now carries only the nets of the west pins and of the units that
stand west of x = 530 um. report_ram1 keeps the 60.26 um SRAM gap to
coef_bank0, and report_ram0 the same gap to report_ram1, which leaves 220 um
between report_ram0 and the west core edge for the 143 west pins, at y = 224
to 516 um, to fan out. Set ``FLOOR_REPORT_SOUTH`` to 0 for the earlier
arrangement.

The script finds each SRAM by its wrapper instance and its master, and stops
if one is missing or a tenth appears. Macro origins lie on the site grid, which
is also on the manufacturing grid. Each SRAM's top edge is placed 0.8 um above
a multiple of 6.9 um, a position at which the SRAM pins were seen to route.

Channels and halos
------------------

Port 1 of every SRAM faces the die edge across a channel of placeable rows.
The channel holds the macro's read register (32 scan flops, about 310 um of
row), the drivers of its read address and select (about 30 um), and the read
bus that runs along the edge to the AHB slave. Along the channel run about 45
signals: the 32-bit read bus, 9 address bits, the select and the clock. With
half of the met1 tracks left to cell pins, a channel offers 1.47 met1 tracks
and 1.47 met3 tracks for each micrometre of height. At 50% use the 45
signals need 30.6 um. The 2-row halo and one row for the register bring this
to 38.8 um, so the channel is at least 15 rows (40.8 um). That is also wide
enough for its rows to get taps, which rows under 14 um would not. The
top-edge rule above then widens the south channel to 42.58 um and the north
channel to 43.24 um. The west side of the burst map SRAM and the east side of
the modem-table SRAM keep the same 40.8 um from the core edge, for port 0's
and port 1's met3 side pins.

.. table:: Channel and halo widths

   ========================  =========  ===============================================
   space                     width      derivation
   ========================  =========  ===============================================
   port-1 edge channel       40.8 um    45 signals at 50% of met1 and met3, 2-row halo,
                                        one cell row; 15 rows
   between SRAMs in a row    60.26 um   side pins of both neighbours with a driver at
                                        each pin; 131 sites
   between a lane's banks    92 um      50 demapper pins at 1.38 um, 12 um each side;
                                        200 sites
   between the lanes         184 um     clock and reset entry and the clock trunk;
                                        twice the lane gap
   halo, east and west       5.52 um    12 met2 tracks beside the met3 side pins
   halo, north and south     5.44 um    2 rows, 16 met1 tracks under the met4 pins
   ========================  =========  ===============================================

Soft placement blockages cover the six channels between neighbouring SRAMs.
They keep global placement out, so that the channel mouths stay free for
routing, while buffers and pin drivers may still be legalized there.

Pins
----

Pins are placed by script, in bus order, on track centres. North and south
pins are on met2 at a pitch of three tracks (1.38 um), west and east pins on
met3 at three tracks (2.04 um). Clocks and resets are spaced four times
wider.

.. table:: Pin sides

   =============================================  ======  ==================================================
   ports                                          edge    place
   =============================================  ======  ==================================================
   fft_valid, fft_i, fft_q, fft_index,            north   over the die centre, clk_smp and rst_smp_n
   clk_smp, rst_smp_n                                     in the middle of the bus
   dm_valid[n], dm_data[48n+47:48n], dm_ready[n]  south   between lane n's two coefficient banks
   clk_core, clk_fab, rst_core_n, rst_fab_n       south   at the centre, between the two lanes
   scan_in, scan_out, scan_en, test_mode,         west    below the burst map SRAM; scan nearest the south,
   ahb_*, map_*                                           the MAP stream nearest its SRAM
   ts_sync, clk_ts, rst_ts_n                      east    at mid-height
   =============================================  ======  ==================================================

Each chain's scan_in and scan_out pins sit together, so a chain leaves and
returns at the same place on the west edge.

Power grid
----------

The grid has met1 rails (0.48 um) along the rows, met4 straps (1.6 um, every
55.2 um) running north to south, and met5 straps (1.6 um, every 54.4 um)
running east to west. The met5 straps cross every SRAM and drop onto its met4
supply stripes, vccd1 to VPWR and vssd1 to VGND. Signals route on met1 to
met5.

The supply enters at the strap ends on all four edges. The met4 straps are
fed at the north and south edges and the met5 straps at the east and west
edges, and ``flow/pdn.tcl`` writes every feed point to
``build/kathakali_eqt/power_sources.toml`` as ``power.sources`` entries for
the sign-off drop analysis. As an estimate, 100 mW on the block draws 56 mA,
about 0.55 mA on each of the 103 met4 straps of a net. A strap of 1120 um has
33 ohm, so fed at both ends it drops 2.2 mV at its middle, far below the 3%
limit (54 mV). Above the SRAM rows the met4 straps stop at the macros, and
the met5 straps carry that current sideways.

Well taps (tapvpwrvgnd_1) are placed every 13 um in a checkerboard after the
rows are cut around the macro halos, so every cell lies within the 15 um tap
distance. The kit needs no end caps.

Scan chains
-----------

Every flip-flop is swapped for its scan twin after the power grid, and the
eight chains are stitched after global placement by ``flow/scan_stitch.tcl``.
A chain starts on one of the westmost clk_core flops, runs east through a
band of clk_core flops, visits the flops of other clocks one domain at a time,
and returns west through clk_fab flops (or the other half of its band) to end
near the west edge. A sky130_fd_sc_hd__dlxtn lockup latch follows the last
flop of a domain wherever the chain moves to another clock tree. No chain ends
on a synchronizer's first stage, or on any flop fed straight from a port or
another clock. The chains are balanced to within one flop, and
``build/kathakali_eqt/scan_chains.txt`` lists them.

Checking
--------

``make check_floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
database and the floorplan database, against the settings in
``flow/settings.mk``. It checks utilization, aspect, macro masters,
orientation, rows, grid, channels, halos, taps, soft blockages, pin sides, the
grid layers and the scan chains, prints one line for each, and exits non-zero
on any miss. A setting given on the command line is checked too, for example
``make check_floorplan FLOOR_UTILIZATION=50`` fails the utilization line.
