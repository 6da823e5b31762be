synth_02: reads past array ends and x sources in the RTL
========================================================

After RTL freeze, synthesis still warned about six reads that could pass
the end of an array, and equivalence ran with x in the RTL as a don't-care
because its findings on the RTL listed x sources. Both are RTL defects: the
simulator gives x there while the netlist may give any value, so the proof
could not tell a real difference from an unknown.

.. code-block:: text

   Warning: [SV-276] rtl/lmc_fwd_pass.v:415: this read of above_merged can pass the end of [191:0] ...
   Warning: [SV-276] rtl/lmc_fwd_pass.v:331: this read of third_ready can pass the end of [2:0] ...
   Warning: [SV-276] rtl/lmc_rev_pass.v:155: this read of third_ready can pass the end of [2:0] ...
   Warning: [SV-276] rtl/lmc_rev_pass.v:128: this read of eob_less can pass the end of [10:0] ...
   Warning: [SV-276] rtl/lmc_level_plane.v:350: this read of third_state can pass the end of [0:2] ...
   Warning: [SV-276] rtl/lmc_ingest.v:290: this read of third_free_q can pass the end of [2:0] ...

Fixes
-----

- ``9600be9``: each of the six sources is padded to a power of two with a
  defined value (third 3 is never ready or free and reads as FREE, shift 15
  gives ``eob_extra`` 0), so every index reads a defined value and legal
  indices read what they did before.
- ``1e0c6b3``: two reads that synthesis did not flag. Lane 4 of the reverse
  pass indexed seven-entry stage arrays with a three-bit slot (its slot is
  only ever 0 or 6), and the header store had 48 entries behind a six-bit
  address. Each lane now selects between its two fixed slots, and each
  third has its own 16-entry store read with a four-bit index.
- ``f1142f3``: registers loaded in several exclusive branches and held
  otherwise were read by equivalence as a choice with an x default. They
  are now loaded under one enable with a plain select, with the same loaded
  and held values in every reachable state (ingest, reverse and forward
  pass, packer, registers, TAP and BIST sequencer).
- ``0d704d7``: the assertions of ingest, level plane, packer and output
  buffer wait for a completed reset, so a run from random register state
  no longer fails them before reset has acted.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``d8ade38``)
     - after (``f1142f3``)
   * - SV-276 warnings in the synthesis log
     - 6
     - 0
   * - equivalence findings on the RTL
     - x Const, x MemRead, x Index
     - none
   * - x in the RTL during the proof
     - don't-care
     - free (a real difference)
   * - RTL against synthesized netlist
     - equivalent
     - equivalent
   * - cells / flops at synthesis
     - 76,481 / 16,736
     - 76,522 / 16,736
   * - worst slack at synthesis, ideal clocks
     - -113.0 ps
     - -110.1 ps
   * - coverage, lines / branches
     - 98.4% / 95.7%
     - 98.5% / 96.5%
   * - bench
     - 11 runs pass, 3.723 positions a cycle, latency 8
     - same figures

``make check-random-start`` runs the workload and core-reset runs from
random register state with eight seeds each. Before the assertion change,
6 of 12 seeds failed at the first clock edge on the ingest FIFO and credit
assertions. After it, all 16 runs pass, and the check fails on a copy of the
RTL with the reset guard removed (``check-random-start-fails``).

Synthesis reports one more warning, FLOW-064 at ``lmc_reset_sync.v``: before
reset, the register ``hold`` of each reset synchronizer is x for the first
edges, and where both arms of a choice agree the RTL gives a value while the
gates give x. ``hold`` has no reset so that both reset edges are timed; it
fills within two edges while the reset port is held, and every unit is then
reset. This was read, not changed.
