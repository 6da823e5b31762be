place_05: placement of the frozen RTL
======================================

This is the placement that the clean-clone CI run and the first full
sign-off start from: six lanes, the scan chains stitched after global
placement and checked again after detailed placement, the level plane
channels held to half density during global placement, and idle repair
buffers removed after the second stitching pass.

.. code-block:: text

   FLOORPLAN cells 11084 um2, scan growth 1215 um2, taps 321 um2, macros 11938 um2
   FLOORPLAN core 49367 um2 at 50%: 496.854 x 99.360 um (368 rows), least height 86.0 um
   FLOORPLAN level plane 69.9 to 200.8 um, output group 382.3 to 449.2 um, lanes and packer 181.6 um wide
   PASS utilization 50.6% (cells, taps and macros over the core)
   PASS 16 chains of 1041 to 1042 flops

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - func
     - 76.5
     - 0
     - -6.3 (ideal clocks)
   * - mbist
     - 76.5
     - 0
     - -6.3 (ideal clocks)

Slow corner, placement parasitics and ideal clocks (``make place-timing``).
Hold before the clock tree means little and is repaired after it. The early
sign-off on this placement passes sdc (40 items), constrained (33),
exceptions (3) and the tap rule in every mode and corner.
