route_04: global route without overflow
=======================================

``route_03`` started detailed routing with one overflowing gcell edge, and
the flow let the detailed router take up to four. The stage now stops on
any overflow (``route_overflow_limit`` 0), and this record is how the last
edges were traced to their cause and removed.

Where the overflow was
----------------------

On the session's first build (the ``route_03`` settings, unchanged) the
repaired global route left three edges, all at the south-east corner of
output bank 1, in the strip between the bank and the die edge:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_06970_ net:net11258 ... net:u_packer._00287_ net:u_packer._00289_ ...
     comment: capacity:19 usage:20 congestion:2
     bbox = (448.5900, 2.8500) - (449.1600, 3.4200)

Every net through those edges belonged to the packer or to bank 1's
collar. Bank 1 stood with its pin face to the west (x 432 um), while its
read data went mostly east: the 607 connections on its ``rd_out`` pins had
a median x of 452 um (350 of them in the packer, 257 in the output buffer),
past the bank's east side at 449 um. The read data therefore left the
channel between the banks and ran east under the bank, through the 1 um
strip and the die margin, or around its corner.

What was tried
--------------

Each row is one run to global route, listed in ``runs/runs.csv`` with the
commit whose working tree it was made from. The first three used the
``route_03`` netlist, route_04d and route_04e the RTL with the array-end
fixes, and route_04f and route_04g the RTL with the x fixes as well:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - detailed route
   * - route_04a, the session's first build
     - none
     - 3 edges, south-east corner of bank 1
     - clean (limit then 4)
   * - route_04b (``expA``)
     - port buffers, repairs in every mode
     - 2 and 3 edges, same corner
     - clean (limit then 4)
   * - route_04c (``expB``)
     - macros flush with the core's south edge
     - 6 edges, same corner, now in the die margin
     - not run
   * - route_04d
     - strips between macros and die edge closed on M2 to M4
     - clean
     - 18 violations (M4 spacing at the corners of each pin face)
   * - route_04e
     - those blockages kept a halo short of the macro sides
     - 2 edges at x 449.7 to 452.6 um, y 9.1 um, east of bank 1
     - not run
   * - route_04f
     - bank 1 mirrored (MY), pins to the east
     - 2 edges at x 449.2 and 454.3 um, y 11.4 um, at its pin face
     - not run
   * - route_04g (``expD``)
     - bank 1 turned (R180), half-density strip 4 um deep in front of
       every open pin face
     - clean, setup +79.7 ps after repair
     - clean

Flush macros only moved the strip into the die margin, and closing the
strips moved the read data to the bank's east side, where it crowded the
gcells in front of the pins. Mirroring the bank put its read pins on the
east face but still at its south end, next to the packer's densest cells.
Turning the bank by 180 degrees puts the read data pins at the north end
of the east face, beside the band along the north edge, and the
half-density strip keeps the first row of cells off the pin face.

Decision
--------

The flow keeps the strip blockages (a halo short of each macro's sides),
turns bank 1 to R180, holds open pin faces to half density in placement,
and stops on any global-route overflow. The floorplan check accepts R180
for a macro whose pins face east. route_04g was a trial on the current RTL;
the released database is routed by the same scripts, and its own record
gives its figures.
