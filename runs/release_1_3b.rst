release_1_3b: release 1.3 with its repairs, from a clean checkout
=================================================================

Release 1.3 is the power-recovery revision (clock gates on the SRAM
macros and the rarely loaded register banks, version 3) with the repairs
of ``runs/defects_1_3.rst``: the base contexts of ``TX_64X32`` and
``TX_32X64``, stale header records with short areas, a BIST request with
traffic in flight, the register port and the core link handshakes in
reset, ``ERRORS.HEADER`` for a plane block size above 21 and ``scan_en``
timed in scan capture. The packer holds a row filled exactly until the
superblock's end is known, as before the withdrawn early push. This run
lays all of it out once.

``make signoff`` ran from a clean clone of commit ``898ab02``, with an
empty build folder and the lock beside the checkout, on this machine's 15
cores: synthesis and the whole flow on eight threads, the sign-off command
on ``signoff/towanda_lmc.toml`` with four jobs, then our own checks on the
final database and the equivalence of the final netlist.

The run started at 18:43:49 and ended at 20:10:53 (UTC), 87 minutes:
synthesis and the flow about 7 minutes, the sign-off command 60 minutes,
our own checks 19 minutes and the equivalence of the final netlist one.
The make call ended with status 2 because the command failed; the own
checks and the equivalence ran to their end.

Two earlier clean runs of the same flow and netlist were stopped before
their end, and their final DEF has the same SHA-256 as this run's
(``1e38ecd4...``): the run of ``7be7698``, whose sign-off failed the
``rtl`` check and whose own checks, run on its database once the command
was stopped, failed ``check-views``; and the run of ``de52c7b``, stopped
in its sign-off once the ``check-views`` fault was known. Both faults and
their mends are below.

Verdict
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  structure    7 of 7 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    13 of 13 items passed, 347 s
   PASS  lvs          7 of 7 items passed, 377 s
   PASS  equiv        6 of 6 items passed, 520 s
   PASS  grid         7 of 7 items passed, 1206 s
   PASS  coverage     3 of 3 items passed, 1209 s
   PASS  placement    4 of 4 items passed, 1346 s
   PASS  rtl          7 of 7 items passed, 1389 s
   PASS  bench        17 of 17 items passed, 1451 s
   PASS  power        4 of 4 items passed, 1585 s
   PASS  macros       11 of 11 items passed, 1977 s
   PASS  parasitics   3 of 3 items passed, 2374 s
   PASS  electrical   25 of 25 items passed, 2376 s
   PASS  slack        84 of 84 items passed, 2379 s
   PASS  corners      17 of 17 items passed, 2379 s
   PASS  gatesim      24 of 24 items passed, 2382 s
   PASS  ir           2 of 2 items passed, 2478 s
   PASS  drc          3 of 3 items passed, 3187 s
   OPEN  mutants      1 of 2 items passed, 3194 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see build/signoff/towanda_lmc/mutants/mutants.csv
           [open: tool: 24 of 30 mutants caught (80.0%, bar 85%), ... (the row of signoff/pending, shortened here)]
   PASS  exceptions   3 of 3 items passed, 3435 s
   PASS  constrained  33 of 33 items passed, 3436 s
   PASS  clocks       44 of 44 items passed, 3436 s
   PASS  sdc          40 of 40 items passed, 3437 s
   PASS  routing      6 of 6 items passed, 3593 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 92.167 (at most 92)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL towanda_lmc (not signed off): 26 passed; failed: goals; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

**Release 1.3 is therefore not signed off.** Two items are not met:

- The power goal (``goals``, item ``power_mw``): 92.167 mW at TT on the
  workload against at most 92.0, 0.167 mW (0.18%) over. The clock network
  takes 14.71 mW of it, against 7.31 mW in ``release_1_3`` (``fb42141``)
  and 11.56 mW in clock buffers in ``power_03`` (``21d046b``). Summed from
  the power check's ``instances.tsv``, this layout's 1,511 clock buffers
  draw 13.48 mW and its 971 clock gates (with their copies) 1.20 mW.
  The clock-tree stage's log (``build/cts/cts.log``) lists 51 delay
  buffers in this layout, so nearly all of the 1,511 are the tree's own
  buffers (BUFx12f and BUFx6f draw 12.6 mW between them), which serve the
  971 gated nets. The rest is sequential 12.01 mW,
  combinational 8.24 mW and the macros' stated 57.21 mW. No run has
  tried to win the 0.167 mW back.
- The mutant bar (``mutants``, item ``all``), open on the pending list
  (below).

Every other check passed: setup +60.8 ps (func and mbist, SS), hold
+10.7 ps (FF), clock-pin slew 26.6 ps at TT with no pin over 60 ps, the
rate 3.723 positions a cycle and the latency 8 cycles, coverage 98.84% of
lines and 96.98% of branches, no DRC violation, IR drop 0.66%.

What this layout needed
-----------------------

- Placement. With the packer's hold restored the flow stopped at global
  route, 2 gcell edges over by a track 3 um east of the level plane's last
  macro. Cell area beside both ends of the plane read 90 to 105% of the
  sites, against 11 to 25% in the held band above the plane. A strip of
  20 um west of the plane and one of 10 um east of it, from the macros'
  mid height up, are now held to 70% (``7be7698``, with the trials at
  global route in its message). A wider east strip pushed the plane's
  flops across the middle of the core, where the chains change clock
  branch, and placement stopped on unlatched links.
- The ``rtl`` check. The run of ``7be7698`` failed it on 211 registers of
  the reverse pass fed by flops that the check's reading of the RTL names
  apart from the netlist (the ``s2_level`` words as ``current``, the
  position-valid bits by element and bit, bit 0 of each lane's
  ``out_count``). Those flops are listed under ``[[retimed]]``
  (``de52c7b``), after which the check proves all but 2 of 52,618 compare
  points, as in earlier releases. eqcheck proves the synthesized netlist
  equal to the RTL and the final netlist equal to the synthesized one.
- The view check. The model step timed the Liberty view's arcs from
  ``rst_n`` and ``s_axi_aresetn`` to the guarded handshake outputs in one
  cycle, where the functional SDC gives those paths one core period on
  top of the port budget, so ``check-views`` failed on ``ac_valid``,
  ``q_credit``, ``q_link_up`` and ``s_axi_bvalid`` at every corner. The
  model is now timed under the SDC's exceptions that name only ports
  (``898ab02``), and a model timed without them is one of the check's
  planted faults.

Against release 1.2 and the first run of release 1.3
-----------------------------------------------------

From the reports of the three runs (``release_1_2`` and ``release_1_3`` as
their records give them, this run from its ``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_2``
     - ``release_1_3`` (``fb42141``)
     - ``release_1_3b`` (``898ab02``)
   * - cells after synthesis
     - 76,610
     - 62,057
     - 62,697
   * - placed cells (sign-off's count)
     - 87,019
     - 74,528
     - 76,994
   * - cell area
     - 13,270.1 um2
     - 12,234.1 um2
     - 13,011.4 um2
   * - utilization
     - 51.48%
     - 49.38%
     - 50.96%
   * - power at TT on the workload
     - 115.63 mW
     - 84.21 mW
     - 92.17 mW
   * - of it in the clock network
     - 9.25 mW (``runs/power_01.rst``)
     - 7.31 mW
     - 14.71 mW
   * - worst setup, func and mbist
     - +107.8 ps (SS)
     - +82.4 ps (SS)
     - +60.8 ps (SS)
   * - worst hold, every mode
     - +13.4 ps (FF)
     - +9.3 ps (FF)
     - +10.7 ps (FF)
   * - worst setup, scan_shift and scan_capture
     - +1773.5 ps (SS)
     - +1753.5 ps (SS)
     - +1822.0 ps (SS), ``scan_en`` now timed in scan_capture
   * - clock-pin slew at TT
     - 53.92 ps
     - 84.09 ps
     - 26.61 ps
   * - DRC violations
     - 0
     - 0
     - 0
   * - IR drop
     - VDD 0.76%, VSS 0.89%
     - VDD 0.56%, VSS 0.62%
     - 0.66% (4.62 mV), the worse rail
   * - wire length
     - 703,352 um
     - 732,474 um
     - 817,825 um
   * - coverage, lines and branches
     - 98.17%, 96.00%
     - 98.59%, 96.64%
     - 98.84%, 96.98%
   * - mutants caught, 'all' and control draws
     - 28 of 30, 19 of 20
     - 24 of 30, 19 of 20
     - 24 of 30, 19 of 20
   * - rate and latency (bench)
     - 3.723, 8
     - 3.723, 8
     - 3.723, 8

The flow's own extraction of this layout (``build/final/timing.rpt``)
gives setup +50.4 ps at SS and hold +11.2 ps at FF over all four modes,
with the ports' budgets met by +101.0 ps or more of setup and +13.8 ps or
more of hold. The clock's mean arrival at the registers, from the
sign-off report, is 353.0 ps for ``clk`` and 381.3 ps for ``s_axi_aclk``
at SS, 265.3 and 263.5 ps at TT, and 216.2 and 196.8 ps at FF.

Own checks
----------

``make check-all`` on this run's database, every check passed (excerpt):

.. code-block:: text

   PASS every control output is known after reset          (RTL, netlist)
   PASS workload seed 1 ... 8, core_reset seed 1 ... 8      (random start)
   PASS March C- on all nine macros
   PASS clean run passes every macro, and each planted fault sets exactly its own macro's flag
   PASS SLVT share 4.8%, limit 35%
   PASS utilization 51.0% against 50% at the freeze (cells, taps and macros over the core), standard cells 26.4% of the core
   PASS 16 chains of 1042 to 1043 flops
   PASS every chain shifts, 1042 to 1043 flops
   PASS 36 port figures of the slow model within 5.0 ps of the flat netlist   (likewise fast and typical)
   PASS every view
   PASS biglevels ... workload                              (decoder-side check, 12 cases)
   PASS gating: 9 of 9 macros and 8320 of 8320 bank registers gated, 8739 of 16802 flops and latches behind 971 gates
   PASS pins: 542 pin sections of build/views/towanda_lmc.lef equal tests/fixtures/release_1_2_lef_pins.txt
   PASS column bound: bit 6 of col_high is 0 for every log width up to 5; the header decode gives 2 to 5
   PASS collar reset: bist_q reset to 15'h1000 matches the original at every output and macro pin for 12 cycles from reset
   PASS left room: the compare of the 4-bit row with the left limit (chroma ? 5'd8 : 5'd16) does not depend on row bit 1

``make equiv-final``: eqcheck finds the final netlist equivalent to the
synthesized one (EQUIVALENT, exit 0). ``make view-latency`` gives the
mean arrival at the rising-edge registers as 352.3 ps for ``clk``,
380.3 ps for ``s_axi_aclk`` and 96.2 ps for ``tap_tck`` at SS. The chain
view of this layout is a new one; since the release is not signed off,
the test protocol's row for release 1.3 stays open and no chain view
checksum is recorded for it.

Mutants
-------

The command's draw of this RTL catches 24 of 30 mutants of the 'all' draw
and 19 of 20 of the control draw. Its prover cannot model the RTL's
memories (``$mem_v2``), so it tries no survivor for equivalence and sets
none aside; the item stands on the pending list with a reason that starts
with 'tool:', and the command gives SIGNOFF OPEN for it. Of the six
survivors, 17 (reset value of bit 12 of the line buffer collar's bus
stage), 24 (row bit 1 in the forward pass's left-room compare) and 26
(bit 6 of the reverse pass's ``col_high``) are proved to change no output
by ``make mutant-proofs``, which passes in this run's own checks; without
them 24 of 27 (88.9%) are caught. Survivors 6, 13 and 28 are argued
equivalent in ``runs/mutants_05.rst`` (under the numbers 20, 13 and 29 of
that draw), not proved. Removing the packer's early push renumbered the
draw: the left-room compare and ``col_high`` were survivors 26 and 27
before it, and the packer's group-count mutant of that draw (25) is
caught by ``held_row``.

Not run or open
---------------

- No SIGNOFF PASS: the power goal (0.167 mW over) and the mutant item
  above. No run has tried to bring the clock network's power down.
- The integration note's insertion-delay table is release 1.1's, which
  release 1.2 keeps; this layout's mean arrivals follow the table above.
- Power, the drop and the SRAM paths rest on the SRAMs' typical-only views
  and stated powers. One SPEF serves every corner. No pattern generation
  was run.
- Release 1.3 keeps no cell of release 1.2 in place, so no mask XOR or
  frozen check applies; the pins equal release 1.2's (``lef-pins``).
