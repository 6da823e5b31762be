release_1_2: release 1.2, a metal-only change on the spares, from a clean checkout
===================================================================================

Release 1.2 is commit ``df25798`` (tag ``v1.2``). It reads version 2 in
``ID`` (0x544C_4D02) and in the TAP's IDCODE (0x27A4_C001) and adds
``STATUS.ERROR``, the OR of the three ``ERRORS`` flops. The RTL and bench
of release 1.1 stay frozen; the change to them is ``eco/release_1_2/rtl.patch``
and ``tb.patch``, applied to a copy. The layout change is made on release
1.1's final database by the scripts of ``eco/release_1_2`` as the plan's
section "ECO for release 1.2" derives it: nine spares of cluster 8 take
the new terms of ``ID`` bits 0 and 1 and of ``STATUS`` bit 4 against the
existing read decode and multiplexer nets, and the IDCODE capture term
moves from bit 28 to bit 29 by exchanging the two bits' gates.

``make signoff`` from a clean clone of ``df25798``, with an empty build
folder and the lock beside the checkout, on this machine's 15 cores:
synthesis and the whole layout flow of release 1.1 on eight threads, the
patched copy and its synthesis, the ECO (edit, held-wire route, splice,
read-back and the finish stage, about two and a half minutes), the
sign-off command on ``signoff/towanda_lmc_1_2.toml`` with four jobs, our
own checks on the release 1.2 database and the mask XOR of the two
releases. It started at 09:36 and ended at 12:19 (UTC), 9,778 s or 163
minutes: synthesis, release 1.1's flow and the ECO took 18 minutes, the
sign-off command 120 minutes and our own checks with the mask XOR 25
minutes. A second sign-off process, of the base configuration on the same
tree, ran beside it from 10:04 to 10:19 (stopped there by a memory guard,
with no report) and again from 12:04 to 14:25 (the release 1.1 column
below); it only reads the tree and writes its own folder outside the
checkout. The make call ended with status 0.

Verdict
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  structure    7 of 7 items passed, 144 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 315 s
   PASS  design       14 of 14 items passed, 339 s
   PASS  crossings    12 of 12 items passed, 505 s
   PASS  placement    4 of 4 items passed, 660 s
   PASS  coverage     3 of 3 items passed, 702 s
   PASS  grid         7 of 7 items passed, 749 s
   PASS  frozen       26 of 26 items passed, 759 s
   PASS  equiv        6 of 6 items passed, 847 s
   PASS  rtl          7 of 7 items passed, 1249 s
   PASS  lvs          7 of 7 items passed, 1392 s
   PASS  power        4 of 4 items passed, 1718 s
   PASS  macros       11 of 11 items passed, 1729 s
   PASS  ir           2 of 2 items passed, 2990 s
   PASS  parasitics   3 of 3 items passed, 3536 s
   PASS  electrical   25 of 25 items passed, 3536 s
   PASS  slack        84 of 84 items passed, 3549 s
   PASS  corners      17 of 17 items passed, 3551 s
   PASS  gatesim      24 of 24 items passed, 3592 s
   PASS  drc          3 of 3 items passed, 5994 s
   PASS  exceptions   3 of 3 items passed, 6672 s
   PASS  clocks       44 of 44 items passed, 6677 s
   PASS  constrained  33 of 33 items passed, 6677 s
   PASS  sdc          40 of 40 items passed, 6679 s
   PASS  routing      6 of 6 items passed, 6866 s
   PASS  mutants      2 of 2 items passed, 7074 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS towanda_lmc_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The command's notes, in full in its report: the frozen check allows the 25 changed nets on M2 (24 on M1, V1, V2 and M3, and fewer above, down to 2 on V6 and M7), and every layer shows 0 changes beyond them; ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the 16 scan outputs out; ``rtl`` rests 2 of its 51,698 compare points (``u_fwd_pass.above_positive[1]`` and ``left_negative[1]``) on 20,000 random cycles instead of a proof, as it does on release 1.1's database in the base run of this checkout; the mutant run leaves the three survivors of release 1.1 (output-buffer address bit 0, the packer's ``rows_stored`` reset constant and the forward pass's ``dc_context`` case), none on a changed line; ``record`` wrote the 17 figures of ``towanda_lmc_1_2`` into ``runs/signoff.csv``.

The change
----------

The edit stage lifts dont_touch from the nine spares and the two tie nets
of cluster 8, reconnects 38 pins (printed in ``work/edit.log``) and takes
the wires off the 25 nets whose pins changed. The router then sees every
other net of a scratch copy of the database as special wiring, 88,767
nets with 1,945,142 shapes, and routes the 25 changed nets alone (198 um
of wire, 393 vias, no violation, 24 s); their wires are spliced into the
edited DEF after a check that each joins the same pins, and the result is
read back as the ECO's database. The finish stage's extraction gives
release 1.1's figures:

.. code-block:: text

   func_slow          setup WNS    97.1 ps  TNS       0.0 ps  hold WNS    33.4 ps
   func_fast          setup WNS   302.2 ps  TNS       0.0 ps  hold WNS    13.4 ps
   register       1000 ps        393.7        14.8         650.3         54.4

Spares used, all of cluster 8, with their rows from the release 1.2 spare
inventory:

.. code-block:: text

   08  spare_c08_aoi22_0  AOI22x1_ASAP7_75t_R  73.494  88.560  R0  A1=r12_errors_low A2=r12_status_word B1=u_regs._0185_ B2=r12_status_word Y=r12_error_read_n  used
   08  spare_c08_inv_0  INVx2_ASAP7_75t_R  73.656  88.290  MX  A=u_regs._0375_ Y=r12_id_word_n  used
   08  spare_c08_inv_1  INVx2_ASAP7_75t_R  73.872  88.290  MX  A=r12_rdata1_other_n Y=r12_rdata1_other  used
   08  spare_c08_nand2_0  NAND2x2_ASAP7_75t_R  74.628  88.290  MX  A=net3947 B=r12_id_word_n Y=r12_rdata0_clear  used
   08  spare_c08_nand2_1  NAND2x2_ASAP7_75t_R  75.168  88.290  MX  A=u_regs._0037_ B=u_regs._0038_ Y=r12_errors_low  used
   08  spare_c08_nor2_0  NOR2x2_ASAP7_75t_R  75.708  88.290  MX  A=u_regs._0413_ B=u_regs._0375_ Y=r12_rdata1_other_n  used
   08  spare_c08_nor2_1  NOR2x2_ASAP7_75t_R  76.248  88.290  MX  A=u_regs._0389_ B=u_regs._0411_ Y=r12_status_word  used
   08  spare_c08_oai22_0  OAI22x1_ASAP7_75t_R  74.034  88.560  R0  A1=r12_rdata4_other_n A2=r12_rdata4_other_n B1=r12_error_read_n B2=r12_error_read_n Y=r12_rdata4_value  used
   08  spare_c08_xor2_0  XOR2x2_ASAP7_75t_R  74.574  88.560  R0  A=u_regs._0530_ B=spare_c08_hi Y=r12_rdata4_other_n  used

The spares left by kind: 100 INVx2, 102 BUFx2, 100 NAND2x2, 100 NOR2x2,
50 AOI22x1, 50 OAI22x1, 50 XOR2x2, 51 XNOR2x2 and 51 DFFHQNx1, with 51
tie cells of each kind. Cluster 8 keeps its buffers, XNOR2 and flop.

Frozen check
------------

The frozen check compares the final DEF with release 1.1's, keeping the
base layers (every cell and filler in its place), the pins, their order,
the outline, the ports and the clock tree, and every routing and via layer
from M1 to Pad with only the 25 changed nets excepted. Its figures, held
by the configuration's goals:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 25, the plan's count set before the first run
     - 25

Masks
-----

``make mask-xor`` on the two releases' GDS (``scripts/mask_xor.py``, a
layout diff of the two hierarchies and an exact XOR inside the windows
where they differ), excerpt of ``build/release_1_2/mask_xor.txt``:

.. code-block:: text

   base build/final/towanda_lmc.gds
   ECO  build/release_1_2/final/towanda_lmc.gds
   0 masters differ (0 placements), 385 placements differ in the top, windows 27.380 um2 over all layers
   
   20/0     M2 drawing         metal  both              99         0.4987       0
   21/0     V1 drawing         via    both              65         0.0211       0
   25/0     V2 drawing         via    both             110         0.0356       0
   30/0     M3 drawing         metal  both             106         0.4237       0
   35/0     V3 drawing         via    both              90         0.0389       0
   40/0     M4 drawing         metal  both              77         1.6128       0
   45/0     V4 drawing         via    both              75         0.0432       0
   50/0     M5 drawing         metal  both              51         2.0150       0
   55/0     V5 drawing         via    both              41         0.0315       0
   60/0     M6 drawing         metal  both              20         1.7915       0
   65/0     V6 drawing         via    both               4         0.0041       0
   70/0     M7 drawing         metal  both               2         0.2636       0
   ...
   changed metal/via masks: 20/0 (M2 drawing), 21/0 (V1 drawing), 25/0 (V2 drawing), 30/0 (M3 drawing), 35/0 (V3 drawing), 40/0 (M4 drawing), 45/0 (V4 drawing), 50/0 (M5 drawing), 55/0 (V5 drawing), 60/0 (M6 drawing), 65/0 (V6 drawing), 70/0 (M7 drawing)
   changed base masks: none
   PASS only metal and via masks changed
   46 layers, 46 in both files; read 20.4 s, windows 5.0 s, XOR 4.1 s on 4 threads, total 29.6 s, peak memory 1066 MB

Only metal and via masks changed: M2 to M7 and V1 to V6. M1, V7 to V9,
M8, M9 and every base layer (wells, active, gate, implants, V0 inside the
cells, pins, labels, boundary) are equal. ``make mask-xor-fails`` shows
the script failing on a copy with an Active box added (on 11/0 alone),
passing a copy with an M5 box added (listing M5 alone) and failing on a
missing file.

Against release 1.1
-------------------

The release 1.1 column is a sign-off run of the base configuration
(``signoff run signoff/towanda_lmc.toml -j 4`` into a folder outside the
checkout, the command that ``make signoff-base`` calls, without its
``--record`` and own checks) on release 1.1's database as this checkout
rebuilt it, from 12:04 to 14:25 after ``make signoff`` had ended: SIGNOFF
PASS towanda_lmc, 29 passed (frozen, antenna, rebuilt, levels and faults
not applicable). Its figures equal those of ``release_1_1``'s record.
Printed by ``scripts/compare_reports.py`` from the two reports, with the
chain views of both trees:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_1``
     - ``release_1_2``
   * - placed cells (sign-off's count)
     - 87,019
     - 87,019
   * - cell area
     - 13,270.1 um2
     - 13,270.1 um2
   * - utilization
     - 51.48%
     - 51.48%
   * - power at TT on the workload
     - 115.63 mW
     - 115.63 mW
   * - worst setup, func
     - +107.8 ps (SS)
     - +107.8 ps (SS)
   * - worst hold, func
     - +13.4 ps (FF)
     - +13.4 ps (FF)
   * - worst setup, mbist
     - +107.8 ps (SS)
     - +107.8 ps (SS)
   * - worst hold, mbist
     - +13.4 ps (FF)
     - +13.4 ps (FF)
   * - worst setup, scan_shift
     - +1773.5 ps (SS)
     - +1773.5 ps (SS)
   * - worst hold, scan_shift
     - +13.4 ps (FF)
     - +13.4 ps (FF)
   * - worst setup, scan_capture
     - +1773.5 ps (SS)
     - +1773.5 ps (SS)
   * - worst hold, scan_capture
     - +13.4 ps (FF)
     - +13.4 ps (FF)
   * - clock-pin slew at TT
     - 53.92 ps
     - 53.92 ps
   * - DRC violations (stock markers)
     - 0 (196,119)
     - 0 (196,124)
   * - IR drop per rail
     - VDD 0.76% (5.32 mV), VSS 0.89% (6.25 mV)
     - VDD 0.76% (5.32 mV), VSS 0.89% (6.25 mV)
   * - wire length
     - 703,224 um
     - 703,352 um
   * - scan chain lengths
     - 1,041 to 1,042 flops
     - 1,041 to 1,042 flops

Further figures from the same reports: clock power 9.246 mW in both,
leakage 1.209 mW in both, vias 973,457 and 973,672, synthesis cells 76,513
and 76,610 (the patched RTL's synthesis, which only ``equiv`` reads),
timed endpoints 139,320 and registers 16,736 in both. The port registers
lie 4.9 ps from the mean ``clk`` arrival at SS (limit 50) and 9.3 ps from
the mean ``s_axi_aclk`` arrival (limit 100) in release 1.2. The flow's
interface table gives the register interface's input setup as +393.7 ps
(release 1.1: +399.6) and the coder's as +120.5 ps (+121.1); the change's
gates lie on the register read path.

Own checks
----------

``make metal-eco-checks`` on the release 1.2 database, as the last step
of ``make signoff`` but for the mask XOR (excerpt):

.. code-block:: text

   PASS every control output is known after reset
   PASS every control output is known after reset
   PASS workload seed 1
   PASS workload seed 2
   PASS workload seed 3
   PASS workload seed 4
   PASS workload seed 5
   PASS workload seed 6
   PASS workload seed 7
   PASS workload seed 8
   PASS core_reset seed 1
   PASS core_reset seed 2
   PASS core_reset seed 3
   PASS core_reset seed 4
   PASS core_reset seed 5
   PASS core_reset seed 6
   PASS core_reset seed 7
   PASS core_reset seed 8
   PASS March C- on all nine macros
   PASS clean run passes every macro, and each planted fault sets exactly its own macro's flag
   PASS SLVT share 2.9%, limit 35%
   PASS utilization 51.5% against 50% at the freeze (cells, taps and macros over the core), standard cells 26.9% of the core
   PASS 16 chains of 1041 to 1042 flops
   PASS every chain shifts, 1041 to 1042 flops
   PASS abstract size 501.174 x 103.68 um equals the DEF die
   PASS all 542 DEF pins have the same direction, layer and shapes in the abstract
   PASS 540 Liberty pins equal the abstract's signal pins
   PASS 36 port figures of the slow model within 5.0 ps of the flat netlist
   PASS abstract size 501.174 x 103.68 um equals the DEF die
   PASS all 542 DEF pins have the same direction, layer and shapes in the abstract
   PASS 540 Liberty pins equal the abstract's signal pins
   PASS 36 port figures of the fast model within 5.0 ps of the flat netlist
   PASS abstract size 501.174 x 103.68 um equals the DEF die
   PASS all 542 DEF pins have the same direction, layer and shapes in the abstract
   PASS 540 Liberty pins equal the abstract's signal pins
   PASS 36 port figures of the typical model within 5.0 ps of the flat netlist
   PASS towanda_lmc_func.sdc gives the clocks, worst slacks and port figures of its source constraints
   PASS towanda_lmc_mbist.sdc gives the clocks, worst slacks and port figures of its source constraints
   PASS towanda_lmc_scan_shift.sdc gives the clocks, worst slacks and port figures of its source constraints
   PASS towanda_lmc_scan_capture.sdc gives the clocks, worst slacks and port figures of its source constraints
   PASS every view
   PASS biglevels 12 blocks, 49188 entries
   PASS eobfull 108 blocks, 37896 entries
   PASS mixed 108 blocks, 25674 entries
   PASS reset_a 30 blocks, 8509 entries
   PASS reset_b 30 blocks, 10137 entries
   PASS small 768 blocks, 12984 entries
   PASS stalls 30 blocks, 6383 entries
   PASS thirds 36 blocks, 635 entries
   PASS workload 48 blocks, 72936 entries
   9 passed, 0 failed
   every check passed
   PASS only metal and via masks changed

Hand-off views
--------------

``make views-checksums`` (release 1.2) and ``make views-checksums-base``
(release 1.1), run in the same checkout after ``make signoff``:

.. code-block:: text

   release 1.2 (build/release_1_2):
   561d560c007d83105c768c93164ff9d4118cba5697b34b0314a511b92ff66d6f  final/towanda_lmc.gds
   9cac06728cd0fe73fbfd42eaf34479febd99b1b9293c32eb6dd931aab0b3e13f  views/towanda_lmc.lef
   97cd20366444bcf0560b81c3a158030cbdeeaf869fde432942e1f45180830c7e  views/towanda_lmc_slow.lib
   ce92241b198431a0b79afef66e84a2d9d4073e086edddbf56a0080e90e4e9848  views/towanda_lmc_fast.lib
   afc090be93d952fc2f15b85d7fb362b099a30bf514f8fc6a997ef7fb0d51d7a6  views/towanda_lmc_typical.lib
   9f924513b6f751ac8bfe7acca9ed4c4be028b99509ada5f57eeab25175dded64  final/towanda_lmc.v
   88336ee581e0a44146e3accfe1483e7b8440443246678fd4db046d1a4b4176c8  final/towanda_lmc.spef
   d9c66ca768aeb04901f53db8c5b37f82aa279c480caee1184d1d8c28f35771dd  views/towanda_lmc_func.sdc
   d9c66ca768aeb04901f53db8c5b37f82aa279c480caee1184d1d8c28f35771dd  views/towanda_lmc_mbist.sdc
   1cc5387aa310ffe901a5738c554605e4ff6d85e96294bb1b9b87b21f9650bc6a  views/towanda_lmc_scan_shift.sdc
   ac60f744ca4059e0a64beb38dd114de64159e1b804e69ef389be1cda4aeee88f  views/towanda_lmc_scan_capture.sdc
   21c4e72dd90b1fddb8086eff3b2b40fd7eabe7731fc2ce25bc8cc6028549d950  views/towanda_lmc_chains.txt
   d4869e253f0f2325c809736f1462912b3d6f9c51ae0ce26ded580b01ceaff0df  views/towanda_lmc_spares.txt
   7d0e4b6160b4bd1f6b31c3a6cebef935ad397ab178e797708dace65f8c759995  build/release_1_2/final/towanda_lmc.gds (dates zeroed)

   release 1.1 (build):
   14871abbc79b0129ec29473cf62329e7ea8c9c824275bd6e92a7d3251fe77fb7  final/towanda_lmc.gds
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
   ce4f81e2ea43fa0e9ebfc876b91826a666b55256a4a20e466541daf9181593e8  build/final/towanda_lmc.gds (dates zeroed)

Every view of release 1.1 but the GDS has the checksum that
``runs/release_1_1.rst`` lists, so release 1.1's database rebuilds bit for
bit from this commit. The GDS differs in its write dates; with them zeroed
(``scripts/gds_undated_sha256.py``) its SHA-256 is ``ce4f81e2...``, the
figure that the same script gave on the GDS in ``release_1_1``'s own build
folder when the ECO was first built (that folder is gone and its record
lists only the dated checksum). Of release 1.2's views,
the netlist, SPEF, GDS, Liberty views, SDC views and spare inventory
differ, as they should. The chain view equals release 1.1's below its
header line, which names the database (``diff`` in this run). The LEF
abstract has the same lines as release 1.1's once both are sorted (the
same 542 pins, shapes and obstructions), but lists the two supply pins
first, because the ECO's database is read back from DEF and
its supply terminals come first there.

Measurements on the release 1.2 database
----------------------------------------

Release 1.1 left two figures unmeasured on its database. Both were taken
in this run's checkout after ``make signoff``, on its release 1.2 and
release 1.1 trees (the checksums above), ``make joint-inputs`` at TT and FF
with ``JOINT_CORNERS="typical fast"``:

- ``make reference-arrivals``: the SDC views count ``clk`` port delays
  from ``u_packer.record[0][15]$_DFFE_PP_/CLK`` on release 1.2 (release
  1.1: ``u_ingest.fifo_mem[10][45]$_DFFE_PP_/CLK``), ``s_axi_aclk`` and
  ``tap_tck`` from the same pins as release 1.1. At SS the midpoint of
  each pin's early and late arrival lies 0.00, +1.20 and 0.00 ps from its
  clock's mean arrival (285.7, 298.0 and 56.3 ps), and within 1.5 ps at
  TT and FF.
- ``make joint-inputs``: a slow view written with inputs that carry one
  signal counted as switching together differs from the flat netlist by
  up to 15.20 ps on ``s_axi_araddr[0]`` setup (release 1.1: 0.52 ps) and
  14.22 ps on ``s_axi_wdata[31]`` hold (release 1.1: 14.21 ps). The new
  setup difference comes from three gates of the change whose inputs carry
  one net twice (the AOI22's A2 and B2, the OAI22's paired inputs and the
  data flop's AO332 A2 and A3), which that timer counts as switching
  together. At TT and FF the largest differences on release 1.2 are
  10.14 and 7.84 ps, both on ``s_axi_araddr[0]`` setup. The shipped views
  time inputs one by one, as sign-off does.

Not run or left open
--------------------

- The sign-off DRC checks 113 of the die's 561 windows of 10 um, and two
  of the sampled windows cover part of the change (the register slave
  around x = 58 to 79 um, y = 74 to 101 um); cluster 8 and part of its
  wiring lie in none of them. The router's own check in the scratch route,
  with every other wire held as a fixed shape, found no violation.
- The spare grid covers the middle of the strip twice in part, a spare
  flop used in a fix would not be scanned, and cluster 8 has only its
  buffers, XNOR2 and flop left for a later fix in the register slave.
- No pattern generation was run. SRAM paths, power and drop rest on the
  SRAMs' typical-only views with a 10% derate and are estimates. One SPEF
  serves every corner.
- ``rtl`` proves 51,696 of its 51,698 compare points and rests two on
  random cycles (above), on release 1.1's database as on release 1.2's.
- The commit that fixed the second tree's own checks (``68b9db8``) says in
  its message that no database changed during the stopped floorplan
  attempt. That is wrong: the attempt had deleted the floorplan database of
  that earlier build folder, which was then restored from an identical
  copy. This run rebuilt every database from a clean checkout, so no figure
  here rests on that folder.
- The open items of the README (three surviving mutants, none on the
  changed lines; the small-block rate; the latency at its bound; the
  decoder-side check's use of the plan's scans) are unchanged by this
  release.
