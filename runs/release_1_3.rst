release_1_3: release 1.3 with clock gating, from a clean checkout
=================================================================

Release 1.3 is the power-recovery revision. Commit ``fb42141`` holds its
RTL (each SRAM macro behind its wrapper's clock gate and a BUFx4, the
rarely loaded register banks behind gates of their own, version 3) and the
flow that builds it (the clock-tree stage for gated leaves, the scan
re-stitch that keeps logic intact, the density hold over the level plane's
north band). ``make signoff`` ran from a clean clone of ``fb42141``, with
an empty build folder and the lock beside the checkout, on this machine's
15 cores: synthesis and the whole flow on eight threads, the sign-off
command on ``signoff/towanda_lmc.toml`` with four jobs, then our own checks
on the final database.

The run started at 21:03 and ended at 23:27 (UTC), 8,638 s or 144
minutes: synthesis and the flow about 15 minutes, the sign-off command
108 minutes, our own checks 22 minutes. The make call ended with status 2,
since the command failed and one own check failed, so the equivalence of
the final netlist (the step after the own checks) did not run in it; on
the working tree's database of the same flow it proved the final netlist
equivalent to synthesis.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 97 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 541 s
   PASS  lvs          7 of 7 items passed, 860 s
   PASS  coverage     3 of 3 items passed, 866 s
   PASS  bench        17 of 17 items passed, 1016 s
   PASS  grid         7 of 7 items passed, 1365 s
   PASS  crossings    12 of 12 items passed, 1491 s
   PASS  rtl          7 of 7 items passed, 1800 s
   PASS  power        4 of 4 items passed, 2118 s
   PASS  placement    4 of 4 items passed, 2771 s
   PASS  macros       11 of 11 items passed, 3399 s
   PASS  parasitics   3 of 3 items passed, 3533 s
   PASS  electrical   25 of 25 items passed, 3534 s
   PASS  slack        84 of 84 items passed, 3545 s
   PASS  corners      17 of 17 items passed, 3545 s
   PASS  gatesim      24 of 24 items passed, 3687 s
   PASS  ir           2 of 2 items passed, 3893 s
   PASS  exceptions   3 of 3 items passed, 5716 s
   PASS  constrained  33 of 33 items passed, 5718 s
   FAIL  clocks       40 of 44 items passed, 5718 s
           fail slew/func/TT: 84.095 ps (at most 60), u_ingest.ing_hdr_third[1]$_DFF_P_/CLK; 599 of 16790 pins over
           (the same in mbist, scan_shift and scan_capture)
   PASS  sdc          40 of 40 items passed, 5719 s
   PASS  drc          3 of 3 items passed, 6108 s
   PASS  routing      6 of 6 items passed, 6467 s
   FAIL  mutants      1 of 2 items passed, 6474 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL towanda_lmc (not signed off): 26 passed; failed: mutants, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

**Release 1.3 is therefore not signed off.** The goals passed: 84.21 mW
against at most 92.0, 3.723 positions a cycle, latency 8 and the die of
51,962 um2. The slack check, with the gating checks of the 194 clock gates
in every mode and at every corner, passed with +82.4 ps of setup (SS) and
+9.3 ps of hold (FF). The gate-level bench passed on the synthesized and the
final netlists. Three items are open.

Open items
----------

- Clock-pin slew at TT (``clocks``). The bank gates drove up to 64
  registers each, and 599 clock pins saw more than 60 ps, the worst 84.1 ps.
  Since ``21d046b`` the clock-tree stage gives each gate at most 32
  registers lying within 30 um of each other and copies the gate for the
  rest. Our flow measure (``scripts/clock_pin_slew.tcl``, TT, the flow's
  SPEF, in the working tree with the frozen pins) read 81.1 ps with 816
  pins over at 64 registers a gate, 68.8 ps with 14 pins over at 32, and
  28.8 ps with none over with the spread limit as well (788 gates with
  their copies; flow extraction setup +81.4 ps at SS, hold +11.7 ps at FF,
  detailed route clean). No sign-off run has judged that layout.
- The mutant bar (``mutants``, item ``all``). The draw of the gated RTL has
  24 of 30 caught, and the command's prover cannot model the RTL's memories,
  so it tries no survivor for equivalence. ``make mutant-proofs`` proves
  three survivors equivalent, which leaves 24 of 27 (88.9%), and since
  ``9e8d8db`` the item is on the pending list with a 'tool:' reason
  (``runs/mutants_04.rst``). The command then gives SIGNOFF OPEN for it.
- Pins. The pin stage placed the ports along their edges for each netlist,
  so 516 of this layout's 542 pin sections differ from release 1.2's
  (``make lef-pins``, added to the own checks after this run started, on the
  same flow in the working tree). The sign-off command does not compare
  pins with an earlier release. Since ``e10db2b`` and ``7e074f3`` the pin
  stage puts every port on release 1.2's shape, and ``make lef-pins``
  passes on that layout (all 542 pin sections equal).

Against release 1.2
-------------------

Printed by ``scripts/compare_reports.py`` from the reports of
``release_1_2`` and of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_2``
     - ``release_1_3``
   * - placed cells (sign-off's count)
     - 87,019
     - 74,528
   * - cell area
     - 13,270.1 um2
     - 12,234.1 um2
   * - utilization
     - 51.48%
     - 49.38%
   * - power at TT on the workload
     - 115.63 mW
     - 84.21 mW
   * - worst setup, func
     - +107.8 ps (SS)
     - +82.4 ps (SS)
   * - worst hold, func
     - +13.4 ps (FF)
     - +9.3 ps (FF)
   * - worst setup, mbist
     - +107.8 ps (SS)
     - +82.4 ps (SS)
   * - worst hold, mbist
     - +13.4 ps (FF)
     - +9.3 ps (FF)
   * - worst setup, scan_shift
     - +1773.5 ps (SS)
     - +1753.5 ps (SS)
   * - worst hold, scan_shift
     - +13.4 ps (FF)
     - +9.3 ps (FF)
   * - worst setup, scan_capture
     - +1773.5 ps (SS)
     - +1753.5 ps (SS)
   * - worst hold, scan_capture
     - +13.4 ps (FF)
     - +9.3 ps (FF)
   * - clock-pin slew at TT
     - 53.92 ps
     - 84.09 ps
   * - DRC violations (stock markers)
     - 0 (196,124)
     - 0 (199,396)
   * - IR drop per rail
     - VDD 0.76% (5.32 mV), VSS 0.89% (6.25 mV)
     - VDD 0.56% (3.94 mV), VSS 0.62% (4.32 mV)
   * - wire length
     - 703,352 um
     - 732,474 um


Own checks
----------

``make check-all`` on this run's database: every check passed but
``lef-pins`` (excerpt):

.. code-block:: text

   PASS every control output is known after reset          (RTL, netlist)
   PASS workload seed 1 ... 8, core_reset seed 1 ... 8      (random start)
   PASS March C- on all nine macros
   PASS clean run passes every macro, and each planted fault sets exactly its own macro's flag
   PASS SLVT share 3.1%, limit 35%
   PASS utilization 49.4% against 50% at the freeze (cells, taps and macros over the core), standard cells 24.8% of the core
   PASS 16 chains of 1041 to 1042 flops
   PASS every chain shifts, 1041 to 1042 flops
   PASS 36 port figures of the slow model within 5.0 ps of the flat netlist   (likewise fast and typical)
   PASS every view
   PASS gating: 9 of 9 macros and 8320 of 8320 bank registers gated, 8737 of 16790 flops and latches behind 194 gates
   FAIL pins: 516 of 542 differ from tests/fixtures/release_1_2_lef_pins.txt
   checks failed: lef-pins

The insertion delay of this layout at the mean of the rising-edge
registers (``make view-latency``) is 318.9 ps for ``clk`` and 362.7 ps for
``s_axi_aclk`` at SS, 239.2 and 250.5 ps at TT, 195.1 and 186.1 ps at FF.
Its chain view (``build/views/towanda_lmc_chains.txt``) has the SHA-256
``f64f6a56def49628184b840266fd0941818acb486eedde66bca20117f2a86165``; it is
not a release's, since head's frozen pins and new gate groups give a new
placement and new chains, so the test protocol's row for release 1.3 stays
open.
