power_02: power after clock gating
==================================

Run ``power_02`` measures the power of release 1.3 with its clock gates:
every SRAM macro clocked through its wrapper's gate and a BUFx4, and the
register banks that load in under 5% of the workload's cycles behind gates
of their own (plan, changes after the freeze). The database was built by
``make final gds`` from the RTL of ``dc8e17e`` and the flow of ``9957acb``
(commit ``fb42141`` holds both), and the sign-off command's power check was
run on it alone, as for ``power_01``:

.. code-block:: text

   signoff run signoff/towanda_lmc.toml --only power -j 4 --out /var/cache/towanda/power_02
   PASS  power        4 of 4 items passed, 985 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=84.207

The workload ran on the final netlist with rate 3.723 and latency 8, as on
the RTL. The tables below are the output of ``make power-split``, ``make
macro-enables`` and ``make check-gating`` on that run and database, side by
side with ``power_01`` (head before any gate, 115.392 mW). The release
configuration's goal is at most 92.0 mW, so the first attempt meets it with
7.8 mW to spare. No enable had to be formed a cycle earlier.

.. image:: power_02.png

Groups
------

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - group
     - ``power_01`` (no gate)
     - ``power_02`` (gated)
     - change
   * - internal
     - 49.933
     - 20.590
     - -29.343
   * - switching
     - 12.755
     - 10.899
     - -1.856
   * - leakage
     - 1.203
     - 1.218
     - +0.015
   * - clock
     - 9.133
     - 7.309
     - -1.824
   * - sequential
     - 21.343
     - 11.959
     - -9.384
   * - combinational
     - 7.635
     - 7.720
     - +0.085
   * - macro
     - 77.280
     - 57.219
     - -20.061
   * - total
     - 115.392
     - 84.207
     - -31.185

The stated SRAM access power (51.5 mW) is in both totals, since sign-off
adds it to every macro whatever its activity. It is now 61% of the block's
power and no gate can lower it.

By unit and by cell class
-------------------------

.. list-table:: Summed from the instance table by hierarchy, stated access included (mW)
   :header-rows: 1

   * - unit
     - ``power_01``
     - ``power_02``
     - change
   * - ``u_level_plane``
     - 57.011
     - 41.827
     - -15.184
   * - ``u_out_buffer``
     - 21.612
     - 14.384
     - -7.228
   * - top level (clock tree, port buffers, spares, taps, fill)
     - 12.694
     - 10.447
     - -2.247
   * - ``u_rev_pass``
     - 7.375
     - 7.434
     - +0.059
   * - ``u_line_buffer``
     - 6.341
     - 3.676
     - -2.665
   * - ``u_ingest``
     - 3.593
     - 1.757
     - -1.836
   * - ``u_packer``
     - 3.539
     - 2.503
     - -1.036
   * - ``u_fwd_pass``
     - 3.039
     - 2.090
     - -0.949
   * - ``u_regs``, ``u_mbist``, ``u_tap``, both reset synchronizers
     - 0.188
     - 0.089
     - -0.099

.. list-table:: By cell class (mW)
   :header-rows: 1

   * - class
     - ``power_01`` instances
     - ``power_01``
     - ``power_02`` instances
     - ``power_02``
   * - flops (scan flops, plain flops and lockup latches)
     - 16,790
     - 21.343
     - 16,790
     - 11.959
   * - clock gates
     - 2
     - 0.001
     - 194
     - 0.313
   * - clock buffers and inverters
     - 707
     - 9.133
     - 817
     - 6.996
   * - macros (with the stated access power)
     - 9
     - 77.280
     - 9
     - 57.219
   * - other
     - 860,027
     - 7.635
     - 880,221
     - 7.720

The 194 gates are 9 on the macros, 103 that the RTL adds on register banks,
the 2 of release 1.2 (register bank, BIST sequencer), and 80 copies that the
clock-tree stage makes of the bank gates with more than 64 registers. They
take 0.31 mW. The clock network has 110 more buffers than before (delay
buffers that bring the free registers to the gated branches' latency and
the early gates to the target), and still takes 1.8 mW less, because the
gated registers' leaves are quiet.

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - access rate
     - table (mW), ``power_01``
     - table (mW), ``power_02``
   * - ``u_level_plane.u_third0_even``, ``_odd``
     - 0.2486
     - 2.904, 2.900
     - 0.901, 0.901
   * - ``u_level_plane.u_third1_even``, ``_odd``
     - 0.1933
     - 2.857, 2.857
     - 0.707, 0.706
   * - ``u_level_plane.u_third2_even``, ``_odd``
     - 0.2210
     - 2.893, 2.892
     - 0.809, 0.811
   * - ``u_line_buffer.u_sram``
     - 0.0069
     - 2.819
     - 0.152
   * - ``u_out_buffer.u_bank0``, ``u_bank1``
     - 0.0839
     - 2.830, 2.826
     - 0.367, 0.366

The access rates are unchanged, as the function is. A macro's table power
now follows its access rate: its clock pin sees an edge pair only in the
cycles that access it (1.345 pJ on each edge), plus its leakage of 0.129
mW. Over the nine macros the table fell from 25.78 to 5.72 mW, 20.06 mW,
against the 20.17 mW that ``power_01`` computed as the lever. The two
output banks share their functional enable but have one gate each, because
each gate stands at its own macro's clock pin and the BIST collars steer
each bank's enable apart.

Gate enables
------------

``make macro-enables`` reports, at SS with the flow's SPEF, the setup slack
of each macro's enable at ``ce_in`` and at its gate's ``ENA``, which sees
the clock earlier than the macro:

.. list-table:: Setup slack at SS, func mode (mbist gave the same)
   :header-rows: 1

   * - macro
     - at ``ce_in`` (ps)
     - at the gate (ps)
     - start point of the worst path
   * - ``u_third0_even``, ``u_third0_odd``
     - 307.8, 279.3
     - 174.8, 207.5
     - ``u_fwd_pass.fwd_rd_third[1]``
   * - ``u_third1_even``, ``u_third1_odd``
     - 247.1, 253.1
     - 176.7, 181.3
     - ``u_fwd_pass.fwd_rd_third[1]``
   * - ``u_third2_even``, ``u_third2_odd``
     - 280.7, 303.7
     - 182.2, 153.9
     - ``u_fwd_pass.fwd_rd_third[1]``
   * - ``u_line_buffer.u_sram``
     - 389.4
     - 244.7
     - ``u_line_buffer.u_sram.bist_q[0]``
   * - ``u_bank0``, ``u_bank1``
     - 269.6, 188.4
     - 150.5, 131.4
     - ``u_packer.total_head[0]``

The worst gate enable has 131.4 ps, so every enable stays where it is
formed. The bank gates' enables are decodes of registers and are not
listed here. The sign-off command's gating slack in every mode and corner
is in the release record.

Gated flops by unit
-------------------

``make check-gating`` on the final netlist traces every clock pin to a gate
or a port:

.. code-block:: text

   unit           flops  gated  ungated  macros  gated  ungated  gated share
   u_fwd_pass      2209    882     1327       0      0        0        39.9%
   u_ingest        2617   2145      472       0      0        0        82.0%
   u_level_plane   2628   2448      180       6      6        0        93.2%
   u_line_buffer     18      0       18       1      1        0         5.3%
   u_mbist           48     38       10       0      0        0        79.2%
   u_out_buffer    2989   2104      885       2      2        0        70.4%
   u_packer        2078    929     1149       0      0        0        44.7%
   u_regs           211    145       66       0      0        0        68.7%
   u_rev_pass      3863     45     3818       0      0        0         1.2%
   u_tap             67      0       67       0      0        0         0.0%
   top               54      1       53       0      0        0         1.9%
   all            16790   8737     8053       9      9        0        52.1%
   PASS gating: 9 of 9 macros and 8320 of 8320 bank registers gated, 8737 of 16790 flops and latches behind 194 gates

``runs/power_01_banks.txt`` listed 8,634 flops under ``clk`` in banks that
load in under 5% of the cycles. The bank list of the check
(``scripts/gated_banks.txt``) names the largest of them, 8,320 flops, which
must hang behind a gate. The smaller ones (the header registers of the
ingest and of both passes, the packer's pointers and counters, the register
core's counters and others) are gated too and appear in the check's table of
gates. The 48 last-block marks of the header slots also load without a
header write and stay on the free clock. The reverse pass keeps
its pipeline and lanes on the free clock, as planned. The one gated flop at
the top level is a lockup latch on the register core's status gate.

What the gating changed in the flow
-----------------------------------

- The clock-tree stage keeps each macro on its gated net. It places each
  gate at the middle of what it clocks, copies gates of more than 64
  registers, sizes the bank gates to ICGx5 so that they drive their
  registers directly, and brings gated and free branches to one target
  (plan, "Floorplan"). Behind a gate, a tree of the tree builder's own
  had put the registers 70 to 180 ps behind the gate's clock pin, and
  gates moved up their trees in several passes loaded the upper nets; both
  were tried and left. At placement parasitics 174 of the 194 gates end
  within 12.5 ps of the 360.1 ps target.
- The scan re-stitch after repair moved the input of a repair inverter that
  fed both the last flop's scan output and logic, which corrupted the
  forward pass: the bench failed on the placed netlist and the placed
  netlist's equivalence was inconclusive. The trace now stops at a net that
  also feeds logic.
- The band above the level plane is held to 70% density in placement, and
  the channel mouths' half-density hold spreads 8 um past each side above
  the macros, after single tracks overflowed there in the first global
  route.

Flow extraction of the finish stage on this database:

.. code-block:: text

   func_slow          setup WNS    68.3 ps  TNS       0.0 ps  hold WNS    34.9 ps
   func_fast          setup WNS   293.4 ps  TNS       0.0 ps  hold WNS     9.7 ps
   scan_shift_fast    setup WNS  1864.7 ps  TNS       0.0 ps  hold WNS     9.7 ps

Open items
----------

- The register core's counters (``sb_status``, ``blocks``), the packer's
  write pointer and its row counters keep their hold multiplexers behind
  their gates. The ``tap`` run selects scan mode with the clocks running
  and reads those counters without a reset, and with every gate open in
  scan mode a counter without its multiplexer counted clock cycles. The
  row counters share one gate on the short decode ``fwd_phase`` (0.049 of
  the cycles) rather than their exact load conditions.
- Banks without a hold multiplexer reload in every cycle of scan mode. The
  register interface's write address and data are among them, so an AXI
  write caught between its address and its data when scan mode starts
  would go astray. Both resets are required after scan mode (test
  protocol), which covers the case in use.
- The power rests on the SRAMs' typical-only views and stated powers, and
  on activity from a simulation without delays.

Head's later layout (``power_03``)
----------------------------------

After ``release_1_3`` failed clock-pin slew at TT, the clock-tree stage
gives each gate at most 32 registers within 30 um, which makes 788 gates
with their copies, and the pins stand on release 1.2's shapes (commit
``21d046b``). The same power check alone on that layout, built in the
working tree (``signoff run ... --only power -j 4 --out
/var/cache/towanda/power_03``), gave PASS with ``power_mw=89.521``, still
under the goal of 92.0 mW but 5.3 mW above ``power_02``:

.. code-block:: text

   class                        instances  table mW  access mW  total mW
   flops                            16790    11.986      0.000    11.986
   clock gates                        788     1.101      0.000     1.101
   clock buffers and inverters       1162    11.564      0.000    11.564
   macros                               9     5.722     51.500    57.222
   other                           862983     7.649      0.000     7.649

The clock buffers take 4.6 mW more than in ``power_02`` and the gates
0.8 mW more. Most of the new buffers are the delay buffers that bring the
gate copies to the target, and they stand in front of the gates, where they
switch in every cycle. Putting them behind the gates, or giving a copy a
leaf buffer instead of a gate of its own, would take most of that back;
neither has been tried.
