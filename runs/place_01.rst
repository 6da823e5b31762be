place_01: first outline from the RTL netlist
============================================

The first placement of a netlist of the whole RTL (79,557 cells, 16,916
registers) decided the outline and the macro orientation. The floorplan stage
measured the areas and derived the core:

.. code-block:: text

   FLOORPLAN cells 11369 um2, scan growth 1228 um2, taps 324 um2, macros 11938 um2
   FLOORPLAN core 49900 um2 at 50%: 499.500 x 99.900 um (370 rows), least height 86.0 um

The standard cells are 1.7 times the plan's 6,800 um2, well above the
6,550 um2 at which upright macros fit, so the macros stay upright (R0 and MY)
and the side-on floorplan is dropped.

The core is now 15.9 um taller than a macro. This run centred the macros,
which left two bands of about 8 um above and below every group. We moved the
84 um macros to 1 um above the south edge in ``place_02``, so that the spare
height is one band along the north edge, under the clock entry, where cells
and the clock trunk can cross the macro groups on the lower layers. We also
made the west column (ingest, registers, TAP) scale with the width like the
east one, at 60/440 of it.

.. list-table::
   :header-rows: 1

   * - run
     - macros
     - setup WNS (ps)
     - TNS (ps)
   * - place_01
     - centred
     - 44.1
     - 0.0
   * - place_02
     - 1 um above the south edge
     - 62.6
     - 0.0

Slack is at the slow corner with placement parasitics and ideal clocks, so
hold (-6.4 ps) is not meaningful yet. Routing congestion over the level plane
was not checked at this stage.
