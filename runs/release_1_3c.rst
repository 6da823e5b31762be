release_1_3c: release 1.3 with the clock tree's wider slew aim, from a clean checkout
=====================================================================================

Release 1.3 is the power-recovery revision (clock gates on the SRAM
macros and the rarely loaded register banks, version 3) with the repairs
of ``runs/defects_1_3.rst``. Its run ``release_1_3b`` missed the power
goal by 0.167 mW. This run lays the same RTL, constraints and placement
out with one change in the clock-tree stage: the tree builder's leaves aim
at 50 ps of slew at the registers at the slow corner, against the
libraries' 37.5 ps (``8702117``, trials in ``runs/power_05.rst``).

``make signoff`` ran from a clean clone of commit ``8702117``, with an
empty build folder and the lock beside the checkout, on this machine's 15
cores: synthesis and the whole flow on eight threads, the sign-off command
on ``signoff/towanda_lmc.toml`` with four jobs, then our own checks on the
final database and the equivalence of the final netlist.

The run started at 22:52:28 and ended at 00:41:31 (UTC), 109 minutes:
synthesis and the flow 7 minutes, the sign-off command 77 minutes,
our own checks 24 minutes and the equivalence of the final netlist
one.
The make call ended with status 0: the command exits 0 on SIGNOFF OPEN
(every failing item on the pending list), so the status alone does not
mean signed off.

Synthesis, floorplan and placement give the same files as in
``release_1_3b`` (the flow's inputs up to the clock-tree stage did not
change). The final DEF has SHA-256 ``9ba5f16f...``, the same as the trial
A of ``runs/power_05.rst``.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 46 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 409 s
   PASS  equiv        6 of 6 items passed, 465 s
   PASS  crossings    13 of 13 items passed, 475 s
   PASS  grid         7 of 7 items passed, 1364 s
   PASS  placement    4 of 4 items passed, 1490 s
   PASS  bench        17 of 17 items passed, 1501 s
   PASS  rtl          7 of 7 items passed, 1679 s
   PASS  power        4 of 4 items passed, 1764 s
   PASS  macros       11 of 11 items passed, 1790 s
   PASS  coverage     3 of 3 items passed, 1795 s
   PASS  ir           2 of 2 items passed, 2576 s
   PASS  gatesim      24 of 24 items passed, 2788 s
   PASS  electrical   25 of 25 items passed, 3071 s
   PASS  parasitics   3 of 3 items passed, 3076 s
   PASS  slack        84 of 84 items passed, 3087 s
   PASS  corners      17 of 17 items passed, 3087 s
   PASS  drc          3 of 3 items passed, 3977 s
   OPEN  mutants      1 of 2 items passed, 3984 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see build/signoff/towanda_lmc/mutants/mutants.csv
           [open: tool: 24 of 30 mutants caught (80.0%, bar 85%), ... (the row of signoff/pending, shortened here)]
   PASS  exceptions   3 of 3 items passed, 4354 s
   PASS  constrained  33 of 33 items passed, 4356 s
   PASS  clocks       44 of 44 items passed, 4356 s
   PASS  sdc          40 of 40 items passed, 4357 s
   PASS  routing      6 of 6 items passed, 4638 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN towanda_lmc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

**Release 1.3 is therefore not signed off.** Every check of the command
passes but one: the mutant bar of the 'all' draw (``mutants``, item
``all``), open on the pending list under a reason that starts with
'tool:' (below). The power goal now passes with 90.655 mW at TT on the
workload against at most 92.0 (1.35 mW under it).

The other figures: setup +51.0 ps (func and mbist, SS), hold +11.5 ps
(FF), scan modes +1819.1 ps of setup (SS), clock-pin slew 26.3 ps at TT
with no pin over 60 ps, the rate 3.723 positions a cycle and the latency
8 cycles, coverage 98.84% of lines and 96.98% of branches, no DRC
violation, IR drop 0.65% (4.55 mV).

What changed against release_1_3b
---------------------------------

Only the clock-tree stage and what follows it. ``release_1_3b``'s tree
builder aimed the leaves at the libraries' 37.5 ps of slew; the clock
check holds clock-pin slew to 60 ps at TT and that run measured 26.6 ps.
With a 50 ps aim the stage builds 1,104 clock buffers instead of 1,519
(787 leaf buffers instead of 1,168, by the stage log's counts), and the power check's instances
put 1,096 clock buffers at 11.92 mW, against 1,511 at 13.48 mW. The 971
clock gates and their copies draw 1.30 mW (1.20 before). The stage's log
lists 50 delay buffers (51 before). Clock-pin slew at TT is 26.3 ps
(26.6 ps before); setup lost 9.8 ps and hold gained 0.8 ps.

Against release 1.2 and the earlier runs of release 1.3
--------------------------------------------------------

From the reports of the runs (``release_1_2`` and ``release_1_3`` as
their records give them, ``release_1_3b`` and this run from their
``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_2``
     - ``release_1_3`` (``fb42141``)
     - ``release_1_3b`` (``898ab02``)
     - ``release_1_3c`` (``8702117``)
   * - cells after synthesis
     - 76,610
     - 62,057
     - 62,697
     - 62,697
   * - placed cells (sign-off's count)
     - 87,019
     - 74,528
     - 76,994
     - 76,460
   * - cell area
     - 13,270.1 um2
     - 12,234.1 um2
     - 13,011.4 um2
     - 12,943.3 um2
   * - utilization
     - 51.48%
     - 49.38%
     - 50.96%
     - 50.82%
   * - power at TT on the workload
     - 115.63 mW
     - 84.21 mW
     - 92.17 mW
     - 90.66 mW
   * - of it in the clock network
     - 9.25 mW (``runs/power_01.rst``)
     - 7.31 mW
     - 14.71 mW
     - 13.24 mW
   * - worst setup, func and mbist
     - +107.8 ps (SS)
     - +82.4 ps (SS)
     - +60.8 ps (SS)
     - +51.0 ps (SS)
   * - worst hold, every mode
     - +13.4 ps (FF)
     - +9.3 ps (FF)
     - +10.7 ps (FF)
     - +11.5 ps (FF)
   * - worst setup, scan_shift and scan_capture
     - +1773.5 ps (SS)
     - +1753.5 ps (SS)
     - +1822.0 ps (SS)
     - +1819.1 ps (SS)
   * - clock-pin slew at TT
     - 53.92 ps
     - 84.09 ps
     - 26.61 ps
     - 26.28 ps
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - IR drop
     - VDD 0.76%, VSS 0.89%
     - VDD 0.56%, VSS 0.62%
     - 0.66% (4.62 mV), the worse rail
     - 0.65% (4.55 mV), the worse rail
   * - wire length
     - 703,352 um
     - 732,474 um
     - 817,825 um
     - 816,606 um
   * - coverage, lines and branches
     - 98.17%, 96.00%
     - 98.59%, 96.64%
     - 98.84%, 96.98%
     - 98.84%, 96.98%
   * - mutants caught, 'all' and control draws
     - 28 of 30, 19 of 20
     - 24 of 30, 19 of 20
     - 24 of 30, 19 of 20
     - 24 of 30, 19 of 20
   * - rate and latency (bench)
     - 3.723, 8
     - 3.723, 8
     - 3.723, 8
     - 3.723, 8

The rest of this run's power: sequential 11.96 mW, combinational 8.25 mW
and the macros' stated 57.21 mW. The flow's own extraction of this layout
(``build/final/timing.rpt``) gives setup +40.9 ps at SS and hold +11.8 ps
at FF over all four modes, with the ports' budgets met by +82.2 ps or
more of setup and +11.8 ps or more of hold. The clock's mean arrival at
the port registers, from the sign-off report, is 351.2 ps for ``clk`` and
359.7 ps for ``s_axi_aclk`` at SS, 264.0 and 251.3 ps at TT, and 215.2
and 189.5 ps at FF; the port registers lie within 12.2 ps of that mean for
``clk`` (at most 50), 20.6 ps for ``s_axi_aclk`` (at most 100) and
47.2 ps for ``tap_tck`` (at most 1,000), at SS.

Own checks
----------

``make check-all`` on this run's database, every check passed (excerpt):

.. code-block:: text

   PASS every control output is known after reset          (RTL, netlist)
   PASS workload seed 1 ... 8, core_reset seed 1 ... 8      (random start)
   PASS March C- on all nine macros
   PASS clean run passes every macro, and each planted fault sets exactly its own macro's flag
   PASS SLVT share 3.6%, limit 35%
   PASS utilization 50.8% against 50% at the freeze (cells, taps and macros over the core), standard cells 26.2% of the core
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
mean arrival at the rising-edge registers as 350.3 ps for ``clk``,
355.3 ps for ``s_axi_aclk`` and 95.2 ps for ``tap_tck`` at SS; the
integration note's insertion-delay table for release 1.3 is taken from
its three reports. The chain view of this layout is a new one; since the
release is not signed off, the test protocol's row for release 1.3 stays
open and no chain view checksum is recorded for it.

Mutants
-------

The command's draw is the same as in ``release_1_3b`` (the RTL did not
change): 24 of 30 mutants of the 'all' draw and 19 of 20 of the control
draw are caught. Its prover cannot model the RTL's memories
(``$mem_v2``), so it tries no survivor for equivalence and sets none
aside; the item stands on the pending list with a reason that starts
with 'tool:', and the command gives SIGNOFF OPEN for it. Of the six
survivors, 17 (reset value of bit 12 of the line buffer collar's bus
stage), 24 (row bit 1 in the forward pass's left-room compare) and 26
(bit 6 of the reverse pass's ``col_high``) are proved to change no output
by ``make mutant-proofs``, which passes in this run's own checks; without
them 24 of 27 (88.9%) are caught. Survivors 6 (``rows_stored`` reset
bit 2), 13 (the output buffer's macro address bit 0, inverted at every
access) and 28 (``offset[0]`` bit 2 in the slot 11 compare) are argued
equivalent in ``runs/mutants_05.rst``, not proved. No test can catch an
equivalent mutant, and the design is not changed to remove one.

Not run or open
---------------

- No SIGNOFF PASS: the mutant item above, the only open item.
- Power, the drop and the SRAM paths rest on the SRAMs' typical-only views
  and stated powers. One SPEF serves every corner. No pattern generation
  was run.
- Release 1.3 keeps no cell of release 1.2 in place, so no mask XOR or
  frozen check applies; the pins equal release 1.2's (``lef-pins``).
