Release 1.2 ECO
===============

Release 1.2 (commit eceeb31) added the error interrupt as a functional ECO on release 1.1's
routed database. From release 1.3 the interrupt is part of ``rtl/`` and the block is laid out
from it in one run, so no build or CI step reads this folder. The files run only at commit
eceeb31, whose Makefile has the targets ``eco_sources``, ``eco_synth`` and ``eco`` and whose
``make signoff`` signs off both databases, and their paths assume that commit's tree.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``error_interrupt.patch``
     - The RTL and testbench change of release 1.2, against the sources of release 1.1
   * - ``patched_design.py``
     - Writes the design description of the patched copy
   * - ``cones.py``
     - Finds the registers whose next state the patch changes and takes their fan-in cones from
       the patched netlist
   * - ``apply.tcl``
     - Places and routes the cones in release 1.1's final database with every other cell in place
   * - ``picture.tcl``
     - Draws the ECO's cells over the layout
   * - ``kathakali_eqt_eco.toml``
     - The ECO's sign-off configuration, which lies in ``signoff/`` at that commit

Method
------

``make eco_sources`` copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/kathakali_eqt_eco/src``, applies the patch there and writes the
design description that the ECO's sign-off configuration reads. ``make
eco_synth`` synthesizes the copy with ``flow/synth.tcl`` and the base settings,
run inside the copy so that Yosys sees the same relative source paths.

Yosys numbers its internal names across the whole design, so a change in the
AHB slave renumbers the units synthesized after it, and the multiplier units
of both lanes and the estimator came out restructured although their RTL is
unchanged. ``eco/cones.py`` therefore takes only the modules of the patched
RTL files from the new netlist and every other module from release 1.1's.
That netlist is the ECO's ``files.synth``. It then proves each register of the
changed module against release 1.1's (Yosys ``equiv_simple`` and
``equiv_induct`` with the cells' Liberty functions), and a register whose next
state is not proved, or that is new, is a changed register. Each changed
register's data cone is walked back to registers, ports, macros and the cells
of unchanged units, passing through ABC's fanout buffers, and written as a
list of cells and connections.

``eco/apply.tcl`` opens release 1.1's final database with both corners and
then proceeds as follows.

1. Takes the fill out and opens an incremental global route.
2. Adds each new register as a scan flop, stitched into its chain after the
   register of the same bus with the next lower bit, on that register's clock
   leaf and scan enable.
3. Copies the cones and moves each changed register's data pin to its new
   cone.
4. Places each new cell at the mean of the pins it connects, over ten passes.
   An input from outside the cones takes the copy of its signal, in the buffer
   tree that the layout built for it, with a pin nearest to the new cell, as the
   gate it replaces did. Such an input is connected only then, because the
   incremental global route routes again every net that gains or loses a pin.
5. Sweeps the gates and repair buffers that only the old cones read.
6. Locks every other cell and legalizes the new ones. With every other cell
   and net held, ``repair_design`` then sizes the new gates and buffers their
   nets on placement wires, inside the timing ECO's slew and capacitance
   margins. The new cells are legalized again, and the script checks that no
   other cell moved.
7. Takes the wires off every net with a new or lost pin, routes them globally
   and in detail, and repairs antennas.
8. Extracts the routed block as sign-off does and sizes up gates, in place, on
   the paths below ``PATCH_SETUP_MARGIN`` of setup slack, then routes their
   nets again. The detailed router also routes again neighbours that it rips
   up, and their new coupling moves the delay of paths nearby. In the first
   ECO run the timestamp-to-stamp path, which release 1.1 met by 1.3 ps, lost
   10 ps that way (``runs/26_error_interrupt.rst``). A larger cell that would
   overlap a neighbour is put back, since no cell of release 1.1 may move.
9. Fills the rows and writes the database, netlists, SDC, abstract, chain list
   and a report of the changed endpoints' slack on wires extracted as sign-off
   extracts them.

``flow/stream.py`` then streams the GDS, and ``eco/picture.tcl`` draws the
changed area.
