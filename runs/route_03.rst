route_03: six lanes, channel density and the residual overflow
==============================================================

The netlist changed to six reverse lanes (76,481 cells at synthesis), and
the first global route of the stitched placement then failed with 2
overflowing gcell edges, both in the 1 um strip between the core's south
edge and the level plane macros (x 140.2 to 141.4 um):

.. code-block:: text

   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   violation type: Horizontal congestion  capacity:30 usage:30  (140.22, 0.57) - (141.36, 1.14)

Usage is low over the whole die (16% of the routing resource, M6 at 23%),
so this is local. The nets in the strip are read ports and pass-to-pass
nets that leave the channel mouths at the south end and run east under
the macros on M2 and M4, where the read data pins (``rd_out``, the lower
37 um of each pin face) sit.

We tried, each at global route:

.. list-table::
   :header-rows: 1

   * - change
     - overflowing edges
     - where
   * - none (adjustment 0.20 on M2 to M4)
     - 2
     - south strip under the level plane
   * - strips under every macro closed below M5
     - 5
     - channel mouths of the level plane
   * - adjustment 0.10 on M2 to M4
     - 1
     - inside a level plane channel (y 13.7 um)
   * - channels held to half density (soft blockage)
     - 1
     - south strip at the east end of output bank 1
   * - that, and macros 3 um from the core edges
     - 3
     - die margin under bank 1 and under the level plane
   * - bands between every group and the die edge closed below M5
     - 45
     - channel bottoms

Closing any band only moves the demand into the channel mouths, because the
channel cells can leave a channel only at its ends or upwards. We kept the
half-density channels, the 1 um macro margin of the plan and the 0.20
adjustment, and let the detailed router take up a residue of at most 4
overflowing edges (``route_overflow_limit``), with the stage now stopping
on any detailed routing violation. That is a departure from starting
detailed routing only from a clean global route, taken because the residue
is one track on one or two edges at a macro corner and moved with every
change above.

.. list-table:: route_03
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
   * - placement (ideal clocks)
     - 19.3
     -
     -
     -
   * - tree, after repair
     - 30.6
     - 15.0
     -
     -
   * - global route, after repair
     -
     -
     - 1 edge
     -
   * - final, extracted
     - 77.3 (slow)
     - 14.0 (fast), 31.5 (slow)
     -
     - 0

The core is 496.9 x 99.4 um for 11,084 um2 of cells, 1,215 um2 of scan
growth, 321 um2 of taps and 11,938 um2 of macros at 50%. The flow's
extraction is the figure here; the sign-off run on this database is
recorded separately.
