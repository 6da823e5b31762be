release_1_0_1: release 1.0.1 from a clean checkout, SIGNOFF PASS
================================================================

Release 1.0.1 is commit ``6cf23e1`` (tag ``v1.0.1``). It is the design of
``signoff_02`` (``08d8c70``) with the later commits on top: the decoder-side
check in ``check-all``, the view-check fault target, documents, and one flow
change of its own, which stops the finish and clock-tree stages from writing
insertion-delay and skew reports with both corners loaded (they mixed SS and
FF; ``make view-latency`` reports them one corner at a time). No RTL,
constraint or layout-stage setting changed.

``make signoff`` from a clean clone of ``6cf23e1``, with an empty build
folder and the lock beside the checkout, on this machine's 15 cores:
synthesis and the whole layout flow to GDS on eight threads (00:23 to
00:38), the sign-off command with four jobs (00:38 to 02:44, with its log
closing at about 02:50), and our own checks on the final database (to
03:03), 160 minutes in all. The make call ended with status 0. Other work
ran on the machine at the same time (a layout flow, a CI run and partial
sign-off runs of another checkout), so the times are not a benchmark.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  bench        17 of 17 items passed, 388 s
   PASS  crossings    12 of 12 items passed, 602 s
   PASS  equiv        6 of 6 items passed, 956 s
   PASS  coverage     3 of 3 items passed, 957 s
   PASS  lvs          7 of 7 items passed, 1045 s
   PASS  placement    4 of 4 items passed, 1220 s
   PASS  grid         7 of 7 items passed, 1672 s
   PASS  rtl          7 of 7 items passed, 2057 s
   PASS  power        4 of 4 items passed, 2565 s
   PASS  macros       11 of 11 items passed, 3210 s
   PASS  gatesim      24 of 24 items passed, 3328 s
   PASS  parasitics   3 of 3 items passed, 4125 s
   PASS  electrical   25 of 25 items passed, 4125 s
   PASS  slack        84 of 84 items passed, 4137 s
   PASS  corners      17 of 17 items passed, 4137 s
   PASS  ir           2 of 2 items passed, 4236 s
   PASS  drc          3 of 3 items passed, 6266 s
   PASS  mutants      2 of 2 items passed, 6654 s
   PASS  exceptions   3 of 3 items passed, 6678 s
   PASS  constrained  33 of 33 items passed, 6680 s
   PASS  clocks       44 of 44 items passed, 6680 s
   PASS  sdc          40 of 40 items passed, 6682 s
   PASS  routing      6 of 6 items passed, 7569 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS towanda_lmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six not applicable are as in ``signoff_02``: no frozen table, no
antenna rules in the kit, no rebuilt view, no hardened block below the top,
no listed fault run, and the record check, which wrote the 17 figures of
``runs/signoff.csv`` without comparing them. The file it wrote is the one
committed, byte for byte. ``signoff/pending`` was empty.

Own checks
----------

``make check-all`` on the final database, as the last step of
``make signoff`` (excerpt; the 16 random-start runs, the three Liberty
views and the four SDC views each print their own line):

.. code-block:: text

   PASS every control output is known after reset                (RTL and synthesized netlist)
   PASS workload seed 1 ... core_reset seed 8                     (16 random-start runs)
   PASS March C- on all nine macros
   PASS clean run passes every macro, and each planted fault sets exactly its own macro's flag
   PASS SLVT share 4.1%, limit 35%
   PASS utilization 51.3% against 50% at the freeze (cells, taps and macros over the core), standard cells 26.7% of the core
   PASS 16 chains of 1041 to 1042 flops
   PASS every chain shifts, 1041 to 1042 flops
   PASS 36 port figures of the slow model within 5.0 ps of the flat netlist   (and fast, typical)
   PASS towanda_lmc_func.sdc gives the clocks, worst slacks and port figures of its source constraints   (and mbist, scan_shift, scan_capture)
   PASS every view
   PASS biglevels 12 blocks, 49188 entries ... workload 48 blocks, 72936 entries   (decoder-side check, 9 cases)
   every check passed

This is the first full run with the decoder-side check in ``check-all``;
it passed all nine cases. The insertion delay per corner
(``make view-latency``) gave mean arrivals of ``clk`` 278.5 ps at SS,
171.1 ps at FF and 209.5 ps at TT, as in ``signoff_02``. The final folder
holds no ``latency.rpt`` or ``skew.rpt`` any more.

Against signoff_02
------------------

Printed by ``scripts/compare_reports.py`` from the two runs' sign-off
reports. Every figure of the two reports is equal except the bench's
simulation time.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_02``
     - ``release_1_0_1``
   * - placed cells (sign-off's count)
     - 86,111
     - 86,111
   * - cell area
     - 13,159.1 um2
     - 13,159.1 um2
   * - utilization
     - 51.25%
     - 51.25%
   * - power at TT on the workload
     - 115.47 mW
     - 115.47 mW
   * - worst setup, func
     - +88.5 ps (SS)
     - +88.5 ps (SS)
   * - worst hold, func
     - +13.7 ps (FF)
     - +13.7 ps (FF)
   * - worst setup, mbist
     - +88.5 ps (SS)
     - +88.5 ps (SS)
   * - worst hold, mbist
     - +13.7 ps (FF)
     - +13.7 ps (FF)
   * - worst setup, scan_shift
     - +1774.8 ps (SS)
     - +1774.8 ps (SS)
   * - worst hold, scan_shift
     - +13.7 ps (FF)
     - +13.7 ps (FF)
   * - worst setup, scan_capture
     - +1774.8 ps (SS)
     - +1774.8 ps (SS)
   * - worst hold, scan_capture
     - +13.7 ps (FF)
     - +13.7 ps (FF)
   * - DRC violations (stock markers)
     - 0 (196,133)
     - 0 (196,133)
   * - IR drop per rail
     - VDD 0.76% (5.31 mV), VSS 0.89% (6.26 mV)
     - VDD 0.76% (5.31 mV), VSS 0.89% (6.26 mV)
   * - wire length
     - 698,811 um
     - 698,811 um
   * - scan chains
     - 16, 1,041 to 1,042 flops, 3 lockup latches
     - 16, 1,041 to 1,042 flops, 3 lockup latches, 120 link inverters

Hand-off views
--------------

``make views`` on the release database found every view built (the
``check-views`` step of ``check-all`` had made them), and ``sha256sum`` in
the build folder gave:

.. code-block:: text

   39e2e2b472ace0573ba1fb002d7cf7c18527ec87afbe4ec2de7a91fc83157bc4  final/towanda_lmc.gds
   e3cd4a3b2f46ae55351050bdf73823f58a4da475f8338934f9cdc3f643ad7a05  views/towanda_lmc.lef
   17c8f18c3b183ae8fce5d71c0f8ef335c92201b1b09090c03964762a36abca85  views/towanda_lmc_slow.lib
   5071fc5275b0018f4e2480660ed15fcda23bd07379d473aebaa5923b9010065e  views/towanda_lmc_fast.lib
   a559ffcb5c0b71844510bf806560081194987c159d689734006f34b467882dd5  views/towanda_lmc_typical.lib
   086adc59eb1dd72bacbaabd6d2f90acbcf224656dc42fbd32279c424df973862  final/towanda_lmc.v
   b67094b09328866b6ac4d54903e354f27043e711b653f609beadcf5c4c6e4215  final/towanda_lmc.spef
   e9434376ff9f873870e570471983a35dff86fa19c6f8e76b52c7cd8179dede4d  views/towanda_lmc_func.sdc
   e9434376ff9f873870e570471983a35dff86fa19c6f8e76b52c7cd8179dede4d  views/towanda_lmc_mbist.sdc
   8fd266472e38df15195b778be637f5349ac320df8f466b9bded2d3589db2963e  views/towanda_lmc_scan_shift.sdc
   5565fdc5f1529bfbe8d94dc000532690f7d66920792c50f6cacd8524007167b0  views/towanda_lmc_scan_capture.sdc
   74decbe9d1177e84a5a4863376056fc89d1549642548f73c0747dad5bf124b32  views/towanda_lmc_chains.txt

The ``func`` and ``mbist`` SDC views are the same file: their sources
differ only in the mode name, which the view does not carry. Every view but
the GDS has the checksum of the same view built in ``signoff_02`` from
``08d8c70``. The GDS carries the time it was written in its library and
structure headers; with those date fields zeroed, the two GDS files are
equal byte for byte (compared here with a short script, not committed). The
chain view equals the one of ``release_1_0``, from which the test protocol's
chain table was taken, line for line apart from its header.

Fault runs
----------

``make check-faults`` was run afterwards in the same checkout, on the same
database (8 minutes, status 0): every own check rejected its planted fault.

.. code-block:: text

   FAIL s_axi_rvalid is unknown 4 core cycles after the release
   FAIL BIST took more than 2000 core cycles
   FAIL SLVT share 92.0% is above 35%
   FAIL utilization 12.6% outside 0.47 0.56
   FAIL chain 0: scan_in[0] never came out at scan_out[0] within 2048 cycles
   FAIL chain 3: branches at scan_in[3] to flop u_regs.scratch\[18\]$_DFFE_PP_, flop u_level_plane.fwd_done_seen\[0\]$_DFFE_PP_
   FAIL q_valid hold slack -152.49 ps in the model, -116.56 ps in the flat netlist
   FAIL inputs clk setup is 190.8 with the view, 123.8 with the source constraints
   FAIL context_off: first mismatch at block 0 (stim beat 0), entry 17 (beat 1 lane 1), base context: expected 7, got 8
   every check rejects its fault

The random-start and BIST-table faults print no FAIL line of their own;
their targets passed because the planted fault made the check fail.

Not run or left open
--------------------

- No pattern generation was run. SRAM paths, power and drop rest on the
  SRAMs' typical-only views with a 10% derate and are estimates. One SPEF
  serves every corner.
- The open items of the README (three surviving mutants, the small-block
  rate, the decoder-side check's use of the plan's scans, the router's
  timer on inputs that switch together) are those of ``signoff_02``; this
  run changed none of them.
