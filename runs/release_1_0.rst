release_1_0: release run of version 1.0
=======================================

``make signoff`` from a clean clone of commit ``47ca17f`` (tag ``v1.0``),
with an empty build folder and the lock beside the checkout, on this
machine's 15 cores: synthesis, the whole layout flow to GDS on eight
threads, the sign-off command with four jobs, and then our own checks on
the final database. The run started at 12:42 and the sign-off command's
verdict came at 14:47 and our own checks ended at 15:04, 142.6 minutes in
all (111 minutes in the sign-off command).

Verdict
-------

.. code-block:: text

   FAIL  clocks       40 of 44 items passed, 6138 s
           fail slew/func/TT: 63.162 ps (at most 60), u_level_plane.u_third1_even.bist_q[11]$_DFF_P_/CLK; 47 of 16739 pins over
           fail slew/mbist/TT: 63.162 ps (at most 60), ... (the same pins in every mode)
   SIGNOFF FAIL towanda_lmc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, structure, design, bench, equiv,
rtl, crossings, coverage, placement, grid, lvs, macros, gatesim, power,
electrical, parasitics, slack, corners, ir, drc, mutants, exceptions,
constrained, sdc, routing and goals. The block is not signed off.

The one miss is the clock-pin slew at the typical corner: 47 of 16,739
register clock pins see up to 63.2 ps against the kit's 60 ps. They hang
on about ten leaf buffers of the core tree (``BUFx6f`` with 15 to 20
registers each), in the level plane's channels and in front of the output
banks, where the leaves' wires are longest. The slew at the slow corner is
about 1.45 times that at the typical one (93.2 against 64.0 ps on the
worst pin in our own timing of the same database), so the tree stage's
check, which looks at the slow corner only, had no limit that matched.
The ECO stage now upsizes those leaves; on this database it resized six,
and the clocks check then passed with 53.0 ps (``runs/eco_01.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst of every mode
     - +88.5 ps (func and mbist, SS), scan modes +4,560 ps
   * - hold, worst of every mode
     - +13.3 ps (FF, ``s_axi_wdata[2]``); scan modes +31.3 ps (SS) and
       +13.3 ps (FF)
   * - clock-pin slew at TT
     - 63.2 ps on 47 pins (limit 60), the miss
   * - port registers against the mean arrival
     - 11.9 ps (``clk``), 11.6 ps (``s_axi_aclk``) at SS
   * - electrical
     - 25 of 25, no port without a buffer
   * - static IR drop
     - VDD 0.76% (5.31 mV), VSS 0.89% (6.26 mV), limit 2.4%
   * - power, workload at TT
     - 115.5 mW
   * - coverage
     - 98.17% of lines, 96.00% of branches
   * - mutants
     - 28 of 30, 19 of 20
   * - bench
     - 3.723 positions a cycle, latency 8, 0.525 on 4x4 blocks
   * - cells at synthesis (sign-off count)
     - 76,513
   * - die area
     - 51,962 um2 (goal at most 51,962)
   * - wire length
     - 698,743 um

The flow's own extraction on the same database gave setup +81.8 ps and
hold +12.7 ps in every mode (``build/final/timing.rpt``).

Own checks
----------

``make check-all`` on the final database, each check in turn:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``check-reset``
     - pass: every control output known after reset, RTL and synthesized netlist
     - 1 s
   * - ``check-random-start``
     - pass: workload and core reset from random state, 16 of 16 runs
     - 394 s
   * - ``check-bist-netlist``
     - pass: March C- on all nine macros of the final netlist
     - 3 s
   * - ``bist-table``
     - pass: clean run 0x001; each planted stuck bit sets only its own
       macro's flag; done within 2,640 to 2,940 cycles
     - 33 s
   * - ``check-slvt``
     - pass: SLVT share 4.1% (limit 35%)
     - 5 s
   * - ``check-util``
     - pass: frozen outline; utilization 51.2% against 50% at the freeze,
       standard cells 26.6% of the core
     - 34 s
   * - ``check-chains``
     - pass: 16 chains of 1,041 to 1,042 flops
     - 0 s
   * - ``check-scan-shift``
     - pass: every chain shifts
     - 20 s
   * - ``scan-skew``
     - report: 159 links between taps of one half, shift skew at most
       67.7 ps (SS) and 39.2 ps (FF), hold at least +49.2 and +17.1 ps; no
       unlatched link across the halves (``runs/scan_skew_01.rst``)
     - 12 s
   * - ``check-views``
     - **fail**: abstract, Liberty pins, the fast and typical models and
       the four SDC views pass; the slow model misses 4 of 36 port figures
       by more than 5 ps (below)
     - 528 s
   * - ``view-latency``
     - mean insertion delay: ``clk`` 278.5 ps (SS) and 171.1 ps (FF),
       ``s_axi_aclk`` 282.1 and 144.5 ps, ``tap_tck`` 57.2 and 33.0 ps
     - 24 s

.. code-block:: text

   FAIL ac_ready setup slack 862.47 ps in the model, 872.82 ps in the flat netlist
   FAIL s_axi_awvalid hold slack -194.36 ps in the model, -188.58 ps in the flat netlist
   FAIL s_axi_araddr[0] hold slack -190.61 ps in the model, -184.21 ps in the flat netlist
   FAIL tap_tdi setup slack 19830.52 ps in the model, 19835.86 ps in the flat netlist

All four are on the safe side (the model gives less slack than the flat
netlist). The check stays as written and stands in ``signoff/pending``.


Hand-off views
--------------

``make views`` built the GDS, the LEF abstract, Liberty at SS, FF and TT,
the final netlist, the SPEF (one set of extraction rules serves every
corner), the SDC of each mode and the chain order from this database. The
view check of our own read each back once; its results are above and in
the integration note.

What was not run
----------------

No pattern generation and no capture simulation; no decoder cross-check
of the entries; SRAM paths, power and drop rest on typical-only views.
