route_01: global route overflow south of the level plane
========================================================

The first route of the tree from cts_01 used a global-route capacity
adjustment of 0.25 on M2 to M4 and 0.10 on M5 to M7. After repair on the
global routes, the second global route ended with overflow:

.. code-block:: text

   M6   1054640   275853   26.16%   1 / 0 / 4
   Total 6656422 1222035 18.36%   3 / 1 / 8
   Tightest area (141.4, 23.9) (143.6, 26.2) um: 123% of what detailed routing can fill

The overflowing gcell edges lie at x = 141.4 um, at the mouth of the channel
between the first two level plane pairs, and in the 1 um strip under the
macros, where forward and reverse pass nets cross the plane horizontally.
Detailed routing still closed with no violations, but the stage must not
depend on that.

Fix
---

M6 is the only horizontal layer over the macros, so M5 to M7 now keep their
whole capacity (adjustment 0.0) and M2 to M4 give up a fifth (0.20). A
global route alone on the same tree then had no overflow. The stage now
stops whenever global routing leaves a congestion report.

.. list-table::
   :header-rows: 1

   * - adjustment M2-M4 / M5-M7
     - overflow (gcell edges)
   * - 0.25 / 0.10
     - 8
   * - 0.25 / 0.00
     - 6
   * - 0.20 / 0.00
     - 0

Timing with extracted parasitics after detailed route was 68.2 ps setup
and 13.2 ps hold WNS.
