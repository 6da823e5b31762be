route_02: tree, route and hand-off views on the stitched placement
==================================================================

This run took the placement with the scan chains stitched through
``make final gds views`` with the tree of cts_01 and the capacity settings
from route_01. Nothing in the flow changed for it.

The taps now drive 654 to 3,715 registers. After the delay buffers and the
tap sizes the tap means lie within 9.5 ps of the latest one:

.. code-block:: text

   core tree target 324.9 ps
   clk_tap_2   BUFx12f_ASAP7_75t_L, 9.5 ps from the target
   clk_tap_5   BUFx12f_ASAP7_75t_L, 7.9 ps from the target
   clk_tap_7   BUFx10_ASAP7_75t_L, 0.2 ps from the target
   s_axi_aclk  33 registers 89.9 -> 321.9 ps, 9 delay buffers

Both global routes ended with no overflow (M6 at 23% of its capacity), and
detailed routing closed with no violations after six iterations. The
extracted timing met at both corners, so the ECO stage found nothing to
repair and passed the routed database on unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
     - cell area (um2)
   * - placement
     - 65.5 (ideal clocks)
     - -6.3
     -
     -
     - 25,896
   * - tree, after repair
     - 33.8
     - 15.0
     -
     -
     - 25,538
   * - global route, after repair
     - 43.8
     - 12.5
     - 0
     -
     - 25,615
   * - final, extracted
     - 50.6 (slow)
     - 13.1 (fast), 30.4 (slow)
     - 0
     - 0
     - 25,615

Clock arrivals at the registers of ``clk``, midway between early and late,
from the same extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - mean (ps)
     - range (ps)
     - worst port register from the mean (ps)
   * - slow
     - 291.7
     - 282.4 to 327.0
     - 13.7
   * - fast
     - 179.2
     - 171.3 to 201.0
     - 9.9

Port registers are those reached from the ``q_`` and ``ac_`` ports (972
registers). The limit is 30 ps.

Not run or not checked:

- The sign-off command's slack, electrical and clocks checks were not run on
  this database. The figures above come from the flow's own extraction.
- Hold in the scan shift mode was not repaired. The flow times only the
  functional constraints, in which the scan enable is held low.
- The SRAM views are typical only, so every figure on a macro path is an
  estimate.
- The GDS leaves the SRAMs empty, because the kit has no layout for them.
