defects_1_3: the release 1.3 repairs and the runs that show them
================================================================

Simulation at the ports of ``30baca5`` found six defects of the RTL and one
of the constraints. Each repair came with a bench run, or a case under
``tests/cases/``, that fails before the repair and passes after it. A
seventh RTL change of the same series, an early push of a full beat
(``c42f4fa``), was found wrong and undone (``298c13f``). This record lists
each one with its runs.

How the runs were made
----------------------

The bench of ``bb04f6e`` (``tb/towanda_lmc_tb.sv`` and ``tests/cases/``)
was built by Verilator twice, once with the RTL of ``bb04f6e`` and once with
the RTL of ``30baca5`` (the files that ``design.json`` listed at that
commit), and each test was run alone with ``+period_ns=1`` (runs made on
2026-12-22). With the RTL of ``bb04f6e`` all twelve runs of
``design.json`` end in ``BENCH PASS``. With the RTL of ``30baca5``:

.. list-table::
   :header-rows: 1

   * - defect
     - run
     - first failure with the RTL of ``30baca5``
   * - 1. ``TX_64X32`` and ``TX_32X64`` took the square base-context
       offsets (``bf1f61c``; plan, reference model and decoder-side check
       corrected with it; the expected streams of ``mixed``, ``reset_a``,
       ``reset_b`` and ``stalls`` regenerated)
     - ``rect_context``
     - ``rect_context beat 0 entry 10: expected 4410, got 4550`` (context
       21 where 16 is right); the regenerated cases also fail, for example
       ``mixed beat 157 entry 8: expected 4470, got 45b0``
   * - 2. With short areas and a slow coder a pass read the header records
       of the area three back (``f897c5f``, ``46d9706``)
     - ``short_areas`` (after ``thirds``)
     - ``Assertion failed in towanda_lmc_tb.dut.u_level_plane.a_fwd_read_ready:
       forward read of third 0, which is not ready``
   * - 3. A BIST request with traffic in flight hung the block or lost
       accepted data (``611f3cf``)
     - ``bist_traffic`` (after ``bist``)
     - ``inside a block: link still down 9000 cycles after the BIST
       request, STATUS 00000002``, and the same after a block
   * - 5. The register port answered and took transfers while its reset
       was asserted (``8605697``, the reset guard, which also holds the
       quantizer and coder handshakes)
     - ``reg_port_reset`` (after ``reg_reset``)
     - ``edge 1 of s_axi_aresetn low: awready 0 wready 0 arready 0 bvalid 1
       rvalid 1``, and the same at edge 2
   * - 6. ``ERRORS.HEADER`` was not set for a plane block size above 21
       (``ff1bec0``)
     - ``header_bsize`` (after ``regs``)
     - ``TX_4X4 block with block size 22: ERRORS.HEADER 0 in a read
       accepted 3 clk edges after the header was sampled``
   * - 7. The scan-enable port was timed in no mode (``f4029df``)
     - the sign-off command's ``slack`` check in ``scan_capture``
     - not a simulation defect; ``scan_en`` is now free in ``scan_capture``
       and held to the 4 ns scan-port budget, and the release run gives
       its slack

Defect 4, a full beat that ends an area inside a superblock and waits for
more entries, was withdrawn: that beat is the superblock's last when every
later block is skipped, and must carry ``ac_last``, which the packer cannot
know before the next area's records arrive. Its repair (``c42f4fa``) took
``ac_last`` off such a beat and sent a further beat of sixteen pads. It is
undone in ``298c13f``, and the run that asserted the withdrawn rule
(``full_beat``) is replaced by ``skip_tail`` and ``skip_tail_pause``
(``bb04f6e``): one top-row superblock whose first area's 1,264 entries fill
79 beats exactly, followed by an area of skip headers, once at full rate
and once with the quantizer paused for 3,000 cycles. With the RTL of
``807fe47`` (the early push) both fail::

   BENCH FAIL cycle 425 (425000): skip_tail beat 78: expected ac_last 1, got 0
   BENCH FAIL cycle 3187 (3187000): beat 79 beyond the expected stream of skip_tail (ac_last 1, data 0000...0000)

With the RTL of ``30baca5``, which held the row, and of ``bb04f6e`` both
pass. The ``held_row`` run (a whole forward row arriving on a held full
row, added for mutant 25) passes on all three.

The run with the RTL of ``30baca5`` of ``reg_port_reset`` stops at its
error limit before the pulse part, so the lost ``SCRATCH`` writes of that
defect are not shown in this record's runs. The ``bist_traffic`` run
covers the request with the quantizer stopped inside a block, after a block
and after an area, with ``DRAIN`` set, with the level plane full and with a
stalled coder and the request dropped or kept; a link fall exactly on the
last beat of a superblock is not among its cases.
