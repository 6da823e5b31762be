signoff_02: full sign-off from a clean checkout passes
======================================================

``make signoff`` from a clean clone of commit ``08d8c70``, with an empty
build folder and the lock beside the checkout, on this machine's 15 cores:
synthesis and the whole layout flow to GDS on eight threads (17:41 to
17:59), the sign-off command with four jobs (17:59 to 20:13), and our own
checks on the final database (20:13 to 20:32), 170 minutes in all. The make
call ended with status 0.

Verdict
-------

.. code-block:: text

   PASS  slack        84 of 84 items passed, 4924 s
   PASS  electrical   25 of 25 items passed, 4911 s
   PASS  clocks       44 of 44 items passed, 7455 s
   PASS  routing      6 of 6 items passed, 8057 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS towanda_lmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size, design, structure, bench, equiv,
crossings, lvs, coverage, grid, placement, rtl, power, macros, gatesim, ir,
parasitics, electrical, slack, corners, drc, mutants, exceptions,
constrained, clocks, sdc, routing and goals. The six not applicable are
as in ``release_1_0``: no frozen table, no antenna rules in the kit, no
rebuilt view, no hardened block below the top, no listed fault run, and
the record check, which writes ``runs/signoff.csv`` without comparing it.
``signoff/pending`` was empty.

Then ``make check-all`` on the same database:

.. code-block:: text

   PASS every control output is known after reset                (RTL and synthesized netlist)
   PASS workload seed 1 ... core_reset seed 8                     (16 random-start runs)
   PASS March C- on all nine macros
   PASS clean run passes every macro, and each planted fault sets exactly its own macro's flag
   PASS SLVT share 4.1%, limit 35%
   PASS utilization 51.3% against 50% at the freeze (cells, taps and macros over the core), standard cells 26.7% of the core
   PASS 16 chains of 1041 to 1042 flops
   PASS every chain shifts, 1041 to 1042 flops
   PASS 36 port figures of the slow model within 5.0 ps of the flat netlist
   PASS 36 port figures of the fast model within 5.0 ps of the flat netlist
   PASS 36 port figures of the typical model within 5.0 ps of the flat netlist
   PASS towanda_lmc_func.sdc gives the clocks, worst slacks and port figures of its source constraints
   PASS every view
   every check passed

What changed since release_1_0
------------------------------

The RTL, the constraints and every layout stage up to routing are those
of ``release_1_0`` (``47ca17f``). Three changes lie between:

- The ECO stage upsizes clock leaf buffers whose register pins see more
  than 80 ps of slew at SS (``1689f6d``). On this database it turned six
  ``BUFx6f`` leaves into ``BUFx8``, as in ``eco_01``.
- The Liberty views are written with the router's timer timing each input
  of a gate on its own, as sign-off does (``runs/views_02.rst``).
- The SDC views are written with the SPEF read before the constraints, and
  the view check compares port figures per clock (``runs/views_03.rst``).

.. list-table:: Sign-off figures (SS unless named)
   :header-rows: 1

   * - figure
     - ``release_1_0``
     - ``signoff_02``
   * - verdict
     - FAIL (clocks)
     - PASS
   * - clock-pin slew at TT
     - 63.2 ps, 47 pins over 60
     - 52.96 ps, none over
   * - setup, every mode
     - +88.5 ps
     - +88.5 ps
   * - hold, functional and BIST
     - +13.3 ps (FF)
     - +13.7 ps (FF)
   * - hold, scan modes
     - +31.3 ps SS, +13.3 ps FF
     - +32.1 ps SS, +13.7 ps FF
   * - port registers against the mean (``clk``, ``s_axi_aclk``)
     - 11.9 ps, 11.6 ps
     - 11.9 ps, 11.6 ps
   * - IR drop VDD, VSS
     - 0.76% (5.31 mV), 0.89% (6.26 mV)
     - 0.76% (5.31 mV), 0.89% (6.26 mV)
   * - power at TT on the workload
     - 115.5 mW
     - 115.5 mW
   * - cell area, wire length
     - 13,155 um2, 698,743 um
     - 13,159 um2, 698,811 um
   * - own view check
     - fails, slow view up to 10.35 ps
     - passes, every view within 0.83 ps

Notes
-----

- The DRC check ran its deck on 113 of the die's 561 windows and counts
  196,133 markers in 16 rules that stock blocks also break, which it does
  not judge. LVS traced metal and vias to the cells' pins, since the kit
  has no LVS deck, and took the SRAMs as their LEF pins.
- Three mutants still survive (28 of 30 and 19 of 20 caught, the bars are
  26 and 14). Their reasons are in ``runs/mutants_02.rst``.
- Paths through the SRAMs rest on their typical-only views with a 10%
  derate, so those figures are estimates.
- The decoder cross-check (``runs/decode_01.rst``) joined ``check-all``
  after this commit and was not part of this run.

Fault runs
----------

``make check-faults`` was run afterwards in the same checkout and on the
same database. Every own check rejected its planted fault except that
``check-views-fails`` stopped: the view check did reject the slow Liberty
view offered as the fast one, on 35 of 36 figures, but the target looked
for the one line ``FAIL q_valid setup slack``. Now that the views are
timed as sign-off times them, that figure happens to lie within 0.11 ps
at both corners (1062.60 ps in the slow view, 1062.71 ps in the fast
netlist). The target now accepts a failing setup or hold figure of any
port (``6dd3ecc``). With it, ``make check-views-fails
decode-check-fails`` on the same database:

.. code-block:: text

   FAIL q_valid hold slack -152.49 ps in the model, -116.56 ps in the flat netlist
   FAIL pin ac_data[0] has 1 shapes in the abstract, first M6 501105 159520 501174 159552, and 1 in the DEF, first M6 501105 59520 501174 59552
   FAIL clock clk is 1100.0 with the view, 1000.0 with the source constraints
   FAIL inputs clk setup is 190.8 with the view, 123.8 with the source constraints
   FAIL context_off: first mismatch at block 0 (stim beat 0), entry 17 (beat 1 lane 1), base context: expected 7, got 8
   FAIL level_off: first mismatch at block 0 (stim beat 0), entry 31 (beat 1 lane 15), level at scan index 1: expected 20, got 21
