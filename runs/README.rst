Runs
====

One row per run that decided something. Timing is at the slow corner (ss, 1.60 V, 100 C) with
ideal clocks until the clock tree exists. Records are in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells and cell area
   * - ``01_first_synthesis.rst``
     - 252bb9f
     - synthesis
     -
     -
     -
     -
     -
     - 85,535 synthesized, 0.59 mm2
   * - ``02_placed_estimator.rst``
     - between 252bb9f and 8af03ba
     - detailed placement
     - -1.355
     - -21.815
     - not run
     - not run
     - not run
     - not counted
   * - ``03_mutants.rst``
     - 78efaff, a264f77
     - sources and bench
     -
     -
     -
     -
     -
     -
   * - ``04_placed_8e395c0.rst``
     - 8e395c0
     - detailed placement
     - 0.099
     - 0.000
     - not run
     - not run
     - not run
     - 98,557 placed, 0.60 mm2 at synthesis
