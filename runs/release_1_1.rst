release_1_1: release 1.1 with spare cells, from a clean checkout
================================================================

Release 1.1 is commit ``981dfd9`` (tag ``v1.1``). It adds 51 clusters of
spare cells for metal-only fixes to release 1.0.1 (``6cf23e1``), with no
RTL or constraint change: the plan's floorplan section derives the grid
from the reach of a fix, the placement stage places the clusters after
global placement (``flow/spares.tcl``), the floorplan check counts them and
measures their reach, and ``make views`` writes a spare inventory. The
release commit descends from ``6cf23e1``; the record of release 1.0.1
(``6e67165``) was committed while this run was going, because a full run
takes over two and a half hours and the machine runs one whole sign-off at
a time, and it changed only records and documents.

``make signoff`` from a clean clone of ``981dfd9``, with an empty build
folder and the lock beside the checkout, on this machine's 15 cores:
synthesis and the whole layout flow to GDS on eight threads (02:30 to
02:45), the sign-off command with four jobs (02:45 to 04:50), and our own
checks on the final database (to 05:10), 160 minutes in all. The make
call ended with status 0. The sign-off command shared the machine with the
own checks and fault runs of ``release_1_0_1`` and with a CI run, so the
times are not a benchmark.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 916 s
   PASS  coverage     3 of 3 items passed, 1036 s
   PASS  bench        17 of 17 items passed, 1036 s
   PASS  placement    4 of 4 items passed, 1055 s
   PASS  lvs          7 of 7 items passed, 1303 s
   PASS  crossings    12 of 12 items passed, 1398 s
   PASS  rtl          7 of 7 items passed, 1520 s
   PASS  grid         7 of 7 items passed, 1753 s
   PASS  power        4 of 4 items passed, 2234 s
   PASS  gatesim      24 of 24 items passed, 2826 s
   PASS  macros       11 of 11 items passed, 3587 s
   PASS  parasitics   3 of 3 items passed, 3873 s
   PASS  electrical   25 of 25 items passed, 3874 s
   PASS  ir           2 of 2 items passed, 3877 s
   PASS  slack        84 of 84 items passed, 3890 s
   PASS  corners      17 of 17 items passed, 3891 s
   PASS  drc          3 of 3 items passed, 5892 s
   PASS  exceptions   3 of 3 items passed, 6230 s
   PASS  constrained  33 of 33 items passed, 6234 s
   PASS  clocks       44 of 44 items passed, 6234 s
   PASS  sdc          40 of 40 items passed, 6235 s
   PASS  routing      6 of 6 items passed, 7440 s
   PASS  mutants      2 of 2 items passed, 7531 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS towanda_lmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six not applicable are as in ``release_1_0_1``. The record check wrote
the 17 figures of ``runs/signoff.csv``, which this record commits. The
structure, equivalence and RTL checks pass with the spares in, and no check
needed an entry for them: no item or note of the report names a spare. ``signoff/pending`` was
empty.

Spare cells
-----------

The placement stage placed all 51 clusters of the 17 x 3 grid, none
served by a neighbour, and every spare came through clock tree, routing,
ECO and finish. ``scripts/check_floorplan.tcl`` on the placed DEF (as in
CI) and on the final DEF of this run gives the same spare lines:

.. code-block:: text

   spare cells by kind: 51 tielo (TIELOx1_ASAP7_75t_R), 102 inv (INVx2_ASAP7_75t_R), 102 buf (BUFx2_ASAP7_75t_R), 102 nand2 (NAND2x2_ASAP7_75t_R), 102 nor2 (NOR2x2_ASAP7_75t_R), 51 aoi22 (AOI22x1_ASAP7_75t_R), 51 oai22 (OAI22x1_ASAP7_75t_R), 51 xor2 (XOR2x2_ASAP7_75t_R), 51 xnor2 (XNOR2x2_ASAP7_75t_R), 51 dff (DFFHQNx1_ASAP7_75t_R), 51 tiehi (TIEHIx1_ASAP7_75t_R)
   PASS 51 spare clusters of 15 cells; every one of 16739 registers within 31.6 um of a cluster (Manhattan), the farthest u_rev_pass.q2_band\[1\]\[7\]$_DFFE_PP_ at 31.2 um
   PASS 16664 scan flops, 72 plain flops kept out, every SE from scan_en
   PASS 16 chains of 1041 to 1042 flops

``make place-check-fails`` rejects the placement without cluster 2 on the
count of every kind and on the reach (208 registers beyond 31.6 um, the
farthest at 46.4 um). The tree builder hung each spare flop on a leaf of
its eighth of the strip (cluster 25's on ``clknet_leaf_125_clk_tap_3_out``),
and the ECO stage upsized one leaf buffer for clock-pin slew, against six
in release 1.0.1. ``runs/spares.png`` draws the clusters over the
registers.

Against release 1.0.1
---------------------

Printed by ``scripts/compare_reports.py`` from the two runs' sign-off
reports and chain views. The 765 spares and 143 more repair and clock cells
make up the 908 added cells. The worst setup slack is 19 ps better; the
spares drive nothing, so the gain comes from placement and repair having
settled differently around them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_0_1``
     - ``release_1_1``
   * - placed cells (sign-off's count)
     - 86,111
     - 87,019
   * - cell area
     - 13,159.1 um2
     - 13,270.1 um2
   * - utilization
     - 51.25%
     - 51.48%
   * - power at TT on the workload
     - 115.47 mW
     - 115.63 mW
   * - worst setup, func
     - +88.5 ps (SS)
     - +107.8 ps (SS)
   * - worst hold, func
     - +13.7 ps (FF)
     - +13.4 ps (FF)
   * - worst setup, mbist
     - +88.5 ps (SS)
     - +107.8 ps (SS)
   * - worst hold, mbist
     - +13.7 ps (FF)
     - +13.4 ps (FF)
   * - worst setup, scan_shift
     - +1774.8 ps (SS)
     - +1773.5 ps (SS)
   * - worst hold, scan_shift
     - +13.7 ps (FF)
     - +13.4 ps (FF)
   * - worst setup, scan_capture
     - +1774.8 ps (SS)
     - +1773.5 ps (SS)
   * - worst hold, scan_capture
     - +13.7 ps (FF)
     - +13.4 ps (FF)
   * - DRC violations (stock markers)
     - 0 (196,133)
     - 0 (196,119)
   * - IR drop per rail
     - VDD 0.76% (5.31 mV), VSS 0.89% (6.26 mV)
     - VDD 0.76% (5.32 mV), VSS 0.89% (6.25 mV)
   * - wire length
     - 698,811 um
     - 703,224 um
   * - scan chain lengths
     - 1,041 to 1,042 flops
     - 1,041 to 1,042 flops

Further figures of the two runs: clock-pin slew at TT 52.96 ps and
53.92 ps (limit 60), port registers against the mean arrival at SS 11.9 ps
and 5.4 ps on ``clk`` (limit 50) and 11.6 ps and 9.3 ps on ``s_axi_aclk``
(limit 100), scan-mode hold at SS +32.1 ps and +35.8 ps, leakage 1.22 mW
and 1.21 mW, clock power 9.09 mW and 9.25 mW. Die, core, synthesis cells,
bench, coverage and mutants are equal.

Own checks
----------

``make check-all`` on the final database, as the last step of
``make signoff`` (excerpt):

.. code-block:: text

   PASS every control output is known after reset                (RTL and synthesized netlist)
   PASS workload seed 1 ... core_reset seed 8                     (16 random-start runs)
   PASS March C- on all nine macros
   PASS clean run passes every macro, and each planted fault sets exactly its own macro's flag
   PASS SLVT share 2.9%, limit 35%
   PASS utilization 51.5% against 50% at the freeze (cells, taps and macros over the core), standard cells 26.9% of the core
   PASS 16 chains of 1041 to 1042 flops
   PASS every chain shifts, 1041 to 1042 flops
   PASS 36 port figures of the slow model within 5.0 ps of the flat netlist   (and fast, typical)
   PASS towanda_lmc_func.sdc gives the clocks, worst slacks and port figures of its source constraints   (and mbist, scan_shift, scan_capture)
   PASS every view
   PASS biglevels 12 blocks, 49188 entries ... workload 48 blocks, 72936 entries   (decoder-side check, 9 cases)
   every check passed

The Liberty views lie within 0.86 ps (SS), 0.49 ps (TT) and 0.47 ps (FF)
of the flat netlist. The SLVT share is 2.9%, against 4.1% in release 1.0.1.
The BIST table reads as in release 1.0.1 (0x001
clean, each planted fault its own flag only). The chains keep their 16
lengths; the chain view differs from release 1.0.1's in link inverters
(136 against 120) and in where chain 6's lockup latch stands (after flop
497, was 501), as the test protocol's table shows. The mean ``clk``
arrival is 285.6 ps at SS, 214.8 ps at TT and 175.4 ps at FF
(``make view-latency``), 7.1, 5.3 and 4.3 ps later than in release 1.0.1.

Hand-off views
--------------

``make views-checksums`` on the release database:

.. code-block:: text

   51198dc82b8ab9cd831838d93db0849d991424c67ff7e596e54425e0efcc5126  final/towanda_lmc.gds
   e3cd4a3b2f46ae55351050bdf73823f58a4da475f8338934f9cdc3f643ad7a05  views/towanda_lmc.lef
   7d65db164ba4e62fced513fb3b0440350168e20b5a7b428708a0c223a95ba542  views/towanda_lmc_slow.lib
   d5c14c9909b1d933abe9c6e54112d4de9b8b990f3012845d2644f8463b59768f  views/towanda_lmc_fast.lib
   09d12029ab8c7ff058f65123325b17d0be8dd9a97d3ce1a963fea3b455fc8846  views/towanda_lmc_typical.lib
   b04e5c339eff9abe1f992e98a56c3080f8bae51a630cef72458d0a42daa078f8  final/towanda_lmc.v
   d1d174b6d2781f3854a0672212fe48f8b9adf37c387fa4be15d548bd7da33686  final/towanda_lmc.spef
   93eefa3d43be63df2689e6d679b1c5934871f07a6a78c01a70a487a11efb4d0d  views/towanda_lmc_func.sdc
   93eefa3d43be63df2689e6d679b1c5934871f07a6a78c01a70a487a11efb4d0d  views/towanda_lmc_mbist.sdc
   8910add80b16b3114f18d7423dcbe64b9763197a7b6629cbfe889c3826195d7b  views/towanda_lmc_scan_shift.sdc
   2f8a625899d2c892dc27becd27eade179f13c2df504d78536b295feb431f6c37  views/towanda_lmc_scan_capture.sdc
   54de9fe0a65260bce17268c3559e2b70fad190cbe088db33c20c9ea3db6772a5  views/towanda_lmc_chains.txt
   77a7811bc27800bb5d4d3711d09ff418d18086d7211aba33e40ebce15ff30f73  views/towanda_lmc_spares.txt

The functional and BIST SDC views are one file, as in release 1.0.1. The
LEF abstract has release 1.0.1's checksum, so the chip sees the same
outline and pins. The spare inventory is new in this release.

Fault runs
----------

``make check-faults`` and ``make place-check-fails`` were run afterwards in
the same checkout, on the same database (9 minutes, status 0): every own
check rejected its planted fault, and the floorplan check rejected the
placement without spare cluster 2 on the counts and on the reach.

.. code-block:: text

   FAIL s_axi_rvalid is unknown 4 core cycles after the release
   FAIL BIST took more than 2000 core cycles
   FAIL SLVT share 92.0% is above 35%
   FAIL utilization 12.7% outside 0.47 0.56
   FAIL chain 0: scan_in[0] never came out at scan_out[0] within 2048 cycles
   FAIL chain 3: branches at scan_in[3] to flop u_regs.scratch\[18\]$_DFFE_PP_, flop u_level_plane.fwd_done_seen\[0\]$_DFFE_PP_
   FAIL q_valid hold slack -150.50 ps in the model, -118.81 ps in the flat netlist
   FAIL inputs clk setup is 183.8 with the view, 115.2 with the source constraints
   FAIL context_off: first mismatch at block 0 (stim beat 0), entry 17 (beat 1 lane 1), base context: expected 7, got 8
   every check rejects its fault
   FAIL 50 spare tiehi cells, the plan gives 51
   FAIL 208 of 16739 registers lie farther than 31.6 um from a spare cluster, the farthest u_ingest.pin_data\[39\]$_DFF_P_ at 46.4 um
   floorplan check rejects every fault

Not run or left open
--------------------

- No metal-only fix was tried on this database, so the reach and the 50 ps
  budget of the plan rest on the Liberty slopes and the kit's wire RC, not
  on a routed fix.
- The rectangular grid covers the middle of the strip more than the reach
  needs: 21 of the 51 clusters can each be lost with every register still
  in reach (``make spare-loss``), which is why the floorplan check also
  counts the clusters.
- A spare flop used in a fix is not a scan flop, so that register is left
  out of scan test.
- The SDC views' reference-pin arrivals were not measured on this database
  (the integration note gives the pins and the mean arrivals).
- No pattern generation was run. SRAM paths, power and drop rest on the
  SRAMs' typical-only views with a 10% derate and are estimates. One SPEF
  serves every corner.
- The open items of the README (three surviving mutants, the small-block
  rate, the decoder-side check's use of the plan's scans, the router's
  timer on inputs that switch together, measured on ``signoff_02``'s
  database) are unchanged by this release.
