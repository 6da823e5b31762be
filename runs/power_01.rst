power_01: where the power of release 1.3's start point goes
===========================================================

Run ``power_01`` measures the power of head before any clock gating. Head
carries release 1.2's function at version 3 (commit ``711baa3``). Its
database was built from an empty build folder by ``make final gds`` with
the flow of commit ``675bedc``, and the sign-off command's power check was
run on it alone:

.. code-block:: text

   signoff run signoff/towanda_lmc.toml --only power -j 8 --out /var/cache/towanda/power_01
   PASS  power        4 of 4 items passed, 1038 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=115.39

.. image:: power_01.png

The picture is head's final database by unit, in the colours of the
README's floorplan, drawn by ``flow/picture.tcl`` with ``UNITS=1`` as ``make
runs/floorplan.png`` draws the release's. The tables below are the output of ``make power-split``, ``make
macro-enables``, ``make enable-banks`` and ``make synth-gating`` on that
database and run. Nothing else in this record was signed off, and the
layout is not a release.

Flow changes needed to build head
---------------------------------

The unchanged flow did not reach detailed routing on head's netlist.
Synthesis of the new RTL gave 77,262 cells against 76,522 for release
1.1, and the repaired global route then left one gcell edge one track over
its adjusted capacity, at the mouth of the channel between the third-1
macros (134.5, 94.1 um). Counting the cells in a 15 um square there gave
1,006 against 931 in release 1.1's placement, so the channel's half-density
hold now runs up to the core's north edge. The next build moved the edge
to the north band above ``u_third2_even`` (167.0, 88.9 um), again only after
the repairs on the global route. The repairs' edits are now routed
incrementally on the clean first route (``global_route -start_incremental``
and ``-end_incremental``). The incremental update reported an overflow of 193
before its own reroute passes and then ended without error and without a
congestion report. Without ``-allow_congestion`` the update stops the
stage on overflow that it cannot remove, and ``make route-overflow-fails``
shows it: with 3,000 cells piled into one spot just before the update, it
falls back to a full route and stops the stage (``[ERROR GRT-0232]
Routing congestion too high``). Detailed routing then ended with 0
violations:

.. code-block:: text

   func_slow          setup WNS    78.6 ps  TNS       0.0 ps  hold WNS    33.9 ps
   func_fast          setup WNS   297.4 ps  TNS       0.0 ps  hold WNS    13.1 ps
   scan_shift_fast    setup WNS  1875.1 ps  TNS       0.0 ps  hold WNS    13.1 ps

These are flow extraction figures of the finish stage. The same
extraction gave +97.1 ps of setup at SS on release 1.2, so head has lost
about 18 ps of setup margin with the new netlist.

Groups
------

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - group
     - ``power_01`` (head)
     - ``release_1_2`` (``df25798``)
     - plan's figure
   * - internal
     - 49.933
     - 50.151
     -
   * - switching
     - 12.755
     - 12.771
     -
   * - leakage
     - 1.203
     - 1.209
     - 1.21
   * - clock
     - 9.133
     - 9.246
     - 9.25
   * - sequential
     - 21.343
     - 21.375
     - about 28 with the combinational
   * - combinational
     - 7.635
     - 7.808
     -
   * - macro
     - 77.280
     - 77.201
     - about 77
   * - total
     - 115.392
     - 115.631
     - 115.6

Internal, switching and leakage sum to 63.892 mW, the total of the
instance table (``power/instances.tsv``). The stated SRAM access power of
51.5 mW (6.0 mW for each of the eight 256x128 macros and 3.5 mW for the
256x64 one) is added by sign-off to each macro whatever its activity and
is not in that table. With it the total is the reported 115.392 mW. The
clock, sequential, combinational and macro groups also sum to that total.

By unit and by cell class
-------------------------

.. list-table:: Summed from the instance table by hierarchy (mW)
   :header-rows: 1

   * - unit
     - instances
     - table
     - stated access
     - total
     - share
   * - ``u_level_plane``
     - 9,520
     - 21.011
     - 36.000
     - 57.011
     - 49.4%
   * - ``u_out_buffer``
     - 9,151
     - 9.612
     - 12.000
     - 21.612
     - 18.7%
   * - top level (clock tree, port buffers, spares, taps, fill)
     - 802,038
     - 12.694
     - 0
     - 12.694
     - 11.0%
   * - ``u_rev_pass``
     - 24,045
     - 7.375
     - 0
     - 7.375
     - 6.4%
   * - ``u_line_buffer``
     - 202
     - 2.841
     - 3.500
     - 6.341
     - 5.5%
   * - ``u_ingest``
     - 8,685
     - 3.593
     - 0
     - 3.593
     - 3.1%
   * - ``u_packer``
     - 12,174
     - 3.539
     - 0
     - 3.539
     - 3.1%
   * - ``u_fwd_pass``
     - 10,469
     - 3.039
     - 0
     - 3.039
     - 2.6%
   * - ``u_regs``, ``u_mbist``, ``u_tap``, both reset synchronizers
     - 1,251
     - 0.188
     - 0
     - 0.188
     - 0.2%

.. list-table:: By cell class (mW)
   :header-rows: 1

   * - class
     - instances
     - total
   * - flops (scan flops, plain flops and lockup latches)
     - 16,790
     - 21.343
   * - clock gates
     - 2
     - 0.001
   * - clock buffers and inverters
     - 707
     - 9.133
   * - macros (with the stated access power)
     - 9
     - 77.280
   * - other
     - 860,027
     - 7.635

Clock buffers and inverters are the buffers and inverters whose output is
on a net that the DEF marks as a clock net. The script checks each class
against the run's own grouping, and the classes reproduce the sign-off
groups exactly. The two clock gates are the RTL's own, on the register bank
(``u_regs.u_bank_gate``) and the BIST sequencer (``u_mbist.u_sequencer_gate``).

Macros
------

Every macro's SRAM view gives 1.345 pJ on each rising and each falling
clock edge with no condition on ``ce_in``, which is 2.690 mW at 1 GHz. The
access rate is the duty of ``ce_in`` in the run's activity. The activity
comes from a simulation without delays, in which ``ce_in`` changes only at
``clk`` edges, so its duty is the share of cycles with ``ce_in`` high.

.. list-table::
   :header-rows: 1

   * - macro
     - clock pin (mW)
     - table (mW)
     - leakage (mW)
     - stated access (mW)
     - access rate
   * - ``u_level_plane.u_third0_even``, ``_odd``
     - 2.690
     - 2.904, 2.900
     - 0.129
     - 6.0
     - 0.2486
   * - ``u_level_plane.u_third1_even``, ``_odd``
     - 2.690
     - 2.857, 2.857
     - 0.129
     - 6.0
     - 0.1933
   * - ``u_level_plane.u_third2_even``, ``_odd``
     - 2.690
     - 2.893, 2.892
     - 0.129
     - 6.0
     - 0.2210
   * - ``u_line_buffer.u_sram``
     - 2.690
     - 2.819
     - 0.129
     - 3.5
     - 0.0069
   * - ``u_out_buffer.u_bank0``, ``u_bank1``
     - 2.690
     - 2.830, 2.826
     - 0.129
     - 6.0
     - 0.0839

The nine macros take 1.500 accesses a cycle, 1.326 of them in the level
plane. The two output banks hold the two halves of each 256-bit row and share one
enable. The clock pins take 24.21 mW of the macros' 25.78 mW in
the table, and leakage 1.16 mW. If each macro's clock ran only in the
cycles it is accessed, its pins would save 2.690 mW times the idle share:
12.57 mW in the level plane, 4.93 mW in the output buffer and 2.67 mW in the
line buffer, 20.17 mW in all. The stated access power would not change,
since sign-off adds it whatever the activity.

Macro enables
-------------

Every wrapper steers the macro's ``ce_in`` between the functional enable
and the BIST collar's registered enable (``macro_ce = bist_enable ?
bist_ce : ce``, ``bist_enable`` and ``bist_ce`` being bits 0 and 1 of the
collar's bus stage). The functional enables are formed as follows:

- Level plane (six macros). The top builds the level plane without its
  input stage, so the macro enable is ``rev_hit | fwd_hit | wr_hit``,
  combinational in the level plane. ``wr_hit`` comes from the ingest's
  ``ing_wr_en`` register, ``rev_hit`` from the reverse pass's read request
  (its issue stage and the output buffer's room) and ``fwd_hit`` from the
  forward pass's read request and the level plane's grant, each decoded by
  macro.
- Output buffer (both banks). ``ce = wr_valid || rd_req``, combinational.
  ``wr_valid`` comes from the packer's write queue, and ``rd_req`` from the
  packer's read logic (merge state, head block, rows asked and stored).
- Line buffer. ``lb_ce`` is a register of the forward pass and passes only
  through the steering multiplexer.

.. list-table:: Setup slack at ``ce_in``, SS, SPEF, func mode (mbist gave the same)
   :header-rows: 1

   * - macro
     - slack (ps)
     - start point of the worst path
     - cells on it
   * - ``u_third0_even``, ``u_third0_odd``
     - 259.2, 265.9
     - ``u_fwd_pass.fwd_rd_third[1]``
     - 13, 13
   * - ``u_third1_even``, ``u_third1_odd``
     - 185.5, 186.9
     - ``u_fwd_pass.fwd_rd_third[1]``
     - 17, 20
   * - ``u_third2_even``, ``u_third2_odd``
     - 186.7, 194.9
     - ``u_fwd_pass.fwd_rd_third[1]``
     - 15, 15
   * - ``u_line_buffer.u_sram``
     - 340.1 (functional 491.1)
     - ``u_line_buffer.u_sram.bist_q[0]`` (functional ``u_fwd_pass.lb_ce``)
     - 8 (5)
   * - ``u_bank0``
     - 266.4
     - ``u_packer.total_head[1]``
     - 14
   * - ``u_bank1``
     - 164.6
     - ``u_packer.total_head[1]``
     - 19

Eight of the nine enables are therefore combinational, and the worst has
164.6 ps of setup at the macro pin today. A clock gate placed at its tap
sees the clock earlier than the macro and needs 55 to 70 ps of setup at SS,
so these figures are the margin from which the power work starts, and the
gating checks at final places will decide (design review, P3). On release
1.2's database the same script gave 154.9 to 331.8 ps, with the level
plane's worst paths starting at the output buffer's ``stage_used[0]``.

Register banks
--------------

``make enable-banks`` elaborates the RTL, groups the registers by clock and
enable and counts each enable on the workload (``+test=workload``, 13,903
``clk`` cycles, seed 1). The full list of 165 banks is
``runs/power_01_banks.txt``. 13,450 of the 16,912 elaborated flops lie in
banks of 8 or more, 2,697 load in every cycle, and 195 are in smaller
groups.

.. list-table:: Banks by unit (load rate weighted by flops)
   :header-rows: 1

   * - unit
     - banks
     - flops
     - load rate
     - largest banks (flops, rate)
   * - ``u_rev_pass``
     - 4
     - 2,458
     - 0.538
     - pipeline under ``pre_advance`` (1,653, 0.562), lane inputs (504, 0.558), window (256, 0.444)
   * - ``u_out_buffer``
     - 13
     - 2,939
     - 0.216
     - eight staging entries (8 x 263, 0.000), skid beat (2 x 273, 1.000), coder data (257, 0.330)
   * - ``u_level_plane``
     - 48
     - 2,448
     - 0.000
     - header stores of the three thirds (48 x 51, at most 0.0004)
   * - ``u_ingest``
     - 23
     - 2,441
     - 0.077
     - FIFO rows (16 x 129, 0.028), write port (139, 0.442), FIFO head (129, 0.445)
   * - ``u_packer``
     - 20
     - 2,012
     - 0.450
     - beat and group (273 and 261, 0.93 and 1.00), fill (261, 0.931), hold (261, 0.000), write rows (2 x 256, 0.021)
   * - ``u_fwd_pass``
     - 44
     - 907
     - 0.015
     - windows (256, 0.0035), above words (3 x 64, at most 0.0035), left units (32 x 8, at most 0.0012)
   * - ``u_regs``
     - 9
     - 178
     - 0.031
     - read data (34, 0.156, ``s_axi_aclk``), write data (36, 0.000)
   * - ``u_mbist``
     - 3
     - 35
     - 0.002
     - sequencer (behind its gate)
   * - ``u_tap``
     - 1
     - 32
     - not counted
     - ``dr_shift`` (``tap_tck`` stands still)

71 flops already run on a gated clock, the register bank's ``scratch`` and
the BIST sequencer. The synthesis trial with clock gating turned on
(``make synth-gating``, not a netlist that layout reads) puts 13,272 of the
16,732 register bits behind 1,736 ``ICGx1`` gates of at most 8 bits each,
and the units' counts agree with the banks above within 2% but for the
reverse pass (2,316 against 2,458 bits):

.. code-block:: text

   unit           gates  bits behind  bits per gate  bits without
   u_fwd_pass       115          899         5 to 8          1310
   u_ingest         323         2440         4 to 8           177
   u_level_plane    336         2448         7 to 8           180
   u_out_buffer     371         2939         7 to 8            50
   u_packer         259         2013         4 to 8            65
   u_rev_pass       300         2316         1 to 8          1547
   total           1736        13272         1 to 8          3460

Against the plan
----------------

The split agrees with the plan's estimate to within 2% in the total, the
macros, the clock and the leakage: 115.4 mW in all, 77.3 mW in the macros
(51.5 stated, 24.2 at the clock pins, 1.16 leakage and 0.41 on their other
pins), 9.13 mW in the
clock network and 1.20 mW of leakage, of which 1.16 mW is the macros'.
The registers and the logic take 29.0 mW (21.3 sequential, 7.6
combinational) where the plan said about 28. The measured access rates
give the plan's SRAM lever to within 0.2 mW (20.17 mW against about 20).
Where the data differ from the plan:

- Standard-cell leakage is only about 0.04 mW, so there is nothing to gain
  there.
- The two output banks hold the two halves of each 256-bit row and share
  one enable, so they are accessed in the same cycles.
- The level plane's header stores (2,448 flops) and the output buffer's
  staging entries (2,104 flops) hardly ever load, while the reverse pass's
  and the packer's largest banks load in about half or more of the cycles.
  A bank that loads in every other cycle saves little.

Not run or not checked
----------------------

- The sign-off command ran only its power check. No other check ran on
  this database, and head is not signed off.
- The load rates come from the RTL elaborated by an open tool and a single
  seed of the workload, not from the layout netlist. Equal enables built
  differently stay separate banks.
- The macro figures rest on the SRAM views' typical-only tables and the
  stated access power. Glitch power is left out.
