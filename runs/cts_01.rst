cts_01: trunk and trees on the first placement
==============================================

This was the first run of ``flow/cts.tcl``, on the placement of the netlist
before the scan chains were stitched (82,423 cells, 17,890 registers).

The core clock trunk runs along the band between the macros and the north
edge, from a root buffer under the ``clk`` pin, as a binary tree in x with
eight taps. The tree builder then worked below each tap, and the trees of
the taps came out with different latencies, because the taps drive between
654 and 3,922 registers:

.. code-block:: text

   clk_tap_0_out  Latency 114.9 - 116.2 ps, skew 1.4 ps
   clk_tap_1_out  Latency  98.2 - 100.3 ps, skew 2.1 ps
   clk_tap_5_out  Latency 132.2 - 135.4 ps, skew 3.1 ps
   clk_tap_6_out  Latency 133.4 - 140.0 ps, skew 6.6 ps

The clock gates were a second source of skew. The tree builder does not
balance a gated branch against the free ones, so the BIST sequencer's
registers arrived about 65 ps late and the register bank's 17 ps late.

Fix
---

- Each clock gate is moved to the root net of its tree, so that its own
  delay and the one buffer behind it stand for the tree levels above the
  free registers.
- Delay buffers go in front of each early tap, and each tap buffer then
  takes the size that brings its registers' mean late arrival nearest to
  the latest tap's. One delay buffer adds about 28 ps at the slow corner,
  so the sizes trim what is left.
- ``s_axi_aclk`` gets a chain that both of its branches share (eight
  ``BUFx2`` in this run) and one more buffer on the free branch, which brings
  it to the core tree's latency.
- The SRAM clock pins are taken off the clock before the tree is built and
  joined to the nearest leaf net of the core tree afterwards.

.. list-table::
   :header-rows: 1

   * - branch
     - before (ps)
     - after (ps)
   * - tap 1, earliest
     - 266.5
     - 300.0
   * - tap 6, latest
     - 303.7
     - 302.5
   * - BIST sequencer gate
     - 266.2
     - 293.8
   * - ``s_axi_aclk`` gated branch
     - 89.2
     - 297.1
   * - ``s_axi_aclk`` free branch
     - 279.8
     - 301.8

Mean late arrivals at the slow corner, placement parasitics. After timing
repair the stage ended at a setup WNS of 33.2 ps and a hold WNS of 15.0 ps
over the slow and fast corners, with 1,751 hold buffers.

Not checked in this run: the skew of the port registers against the mean
arrival at each corner, which sign-off measures.
