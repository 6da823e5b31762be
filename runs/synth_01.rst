Trial synthesis and the lane count
==================================

The first synthesis of the full RTL was run at both allowed lane counts, at
the slow corner with registers kept (``make synth`` and ``make synth-lanes6``,
first synthesis of the complete RTL). The lane count changes only the
reverse pass, which holds under a third of the cells. Most of the rest are
flops in stores the plan sizes directly: the input FIFO (16 beats), the
header store (48 records of 52 bits), the output buffer's 8-row FIFO and
staging rows, and the packer's row assembly.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - 8 lanes
     - 6 lanes
     - flops (8 lanes)
   * - ``u_rev_pass``
     - 27,244
     - 24,602
     - 4,044
   * - ``u_packer``
     - 13,152
     - 12,947
     - 2,594
   * - ``u_level_plane``
     - 10,768
     - 10,797
     - 3,084
   * - ``u_fwd_pass``
     - 10,497
     - 10,467
     - 2,209
   * - ``u_out_buffer``
     - 9,145
     - 9,666
     - 2,990
   * - ``u_ingest``
     - 8,765
     - 8,553
     - 2,617
   * - ``u_regs``, ``u_tap``, ``u_mbist``, synchronizers, top
     - 2,852
     - 2,917
     - 352
   * - total
     - 82,423
     - 79,949
     - 17,890

Both counts lie well above the planned 50,000 and well inside the limit of
100,000. Six lanes come nearer the plan, so we set ``LANES`` = 6. The bench
was run at both counts on the same RTL:

.. list-table:: Bench figures
   :header-rows: 1

   * - figure
     - 8 lanes
     - 6 lanes
     - goal
   * - ``positions_per_cycle`` (dense workload)
     - 6.943
     - 3.723
     - at least 3.2
   * - ``latency_cycles``
     - 7
     - 8
     - at most 8
   * - small-block rate (4x4 blocks)
     - 0.525
     - 0.525
     - reported only

At six lanes a word takes two cycles, so the dense rate is just under the
ceiling of 4, as the plan derives. The latency sits at its bound of 8 with
no margin: the reverse pass's staging FIFO of 8 groups is then exactly full
in the worst stall, which the packer's assertions check in every run.

After the integration fixes (the level plane without its input register
stage and a smaller packer write queue) the same synthesis gives 79,655
cells at eight lanes and 76,481 at six (16,736 flops, 0.8% SLVT), with
the reverse pass at 24,048 cells. The choice stands.

The cell count is far above the plan's estimate because the plan counted
about 10,000 flops and the RTL has 17,900. This grows the outline from the
planned 440 x 88 um to about 505 x 101 um at 50% (see ``place_01``).
