mutants_04: mutants of the gated RTL
====================================

The sign-off command draws its mutants from the RTL, so the clock gates of
release 1.3 gave a new draw. The clean-clone CI run of commit ``949e212``
(``make ci-mutants``, the held bench's twelve runs) gave:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 169 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
           note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

The control draw passed with 19 of 20. The prover stops on the first
memory cell of the elaborated RTL (``Cannot find the model for subcircuit
$mem_v2``), and the reverse pass's staging arrays were memories before the
gates too, so no survivor has been tried for equivalence in any release.
The draw of release 1.2's RTL happened to hold only three survivors.

.. list-table:: Survivors
   :header-rows: 1

   * - number
     - change
     - finding
   * - 13
     - ``rtl/lmc_out_buffer.v``: ``macro_addr[0]`` inverted
     - the survivor of ``runs/mutants_02.rst``: every functional write and read takes the same inverted address, so each read finds the row that was written
   * - 16
     - ``rtl/lmc_sram_256x64.v``: bit 12 of the reset value of ``bist_q``
     - equivalent: while reset holds, the compare bit meets a cleared enable bit, and one cycle after reset the stage reloads from the bus
   * - 20
     - ``rtl/lmc_packer.v``: bit 2 of the reset value of ``rows_stored``
     - the survivor of ``runs/mutants_02.rst``
   * - 27
     - ``rtl/lmc_fwd_pass.v``: ``row[1]`` stuck at 0 in ``{1'b0, row} < left_limit``
     - equivalent: with a four-bit row and a limit of 8 or 16, the compare depends on row bit 3 alone
   * - 28
     - ``rtl/lmc_rev_pass.v``: bit 6 of ``col_high`` stuck at 0
     - equivalent: the header decode gives widths of 4 to 32, so the column bound never reaches 64
   * - 29
     - ``rtl/lmc_rev_pass.v``: bit 2 of ``offset[o]`` stuck at 1 in the compaction
     - not settled; no run shows it
   * - 108
     - ``rtl/lmc_fwd_pass.v``: the ``S_FORM`` case match stuck at 1 for ``dc_context``
     - the survivor of ``runs/mutants_02.rst``

``make mutant-proofs`` (``scripts/mutant_proofs.py``) proves the three
equivalent survivors with Yosys from the RTL's own text. It reads
``col_high`` and every width of the header decode from the reverse pass and
proves by SAT that bit 6 of the bound is 0 for every one of them. It reads
the row width and the left limit of the forward pass and proves that the
left-room compare does not depend on row bit 1. It builds the line buffer's
wrapper with the mutated reset value beside the original, the macro cut at
its pins, and compares every output and macro pin for 12 cycles from reset
by SAT. This last one is bounded, and it covers every behaviour because the
two copies differ only in the bus stage, which reloads from the bus one
cycle after reset ends. ``make mutant-proofs-fails`` gives each proof a bad
input and sees it fail: a log width of 7 for the bound, the collar's enable
bit set in the reset value, and row bit 3 for the compare.

Without the three equivalent survivors 24 of 27 mutants (88.9%) are
caught, above the bar of 85%. The item ``towanda_lmc:mutants:all`` is
therefore on the pending list with a reason that starts with 'tool:', and
the sign-off command gives SIGNOFF OPEN for it rather than PASS. The bench
is held as it stands, and the design check allows twelve runs, which it
already has, so no better run can be added for survivors 13, 20, 29 and
108.
