mutants_02: tests for the survivors of the mutant check
========================================================

The sign-off command's mutant check was run twice with
``signoff run signoff/towanda_lmc.toml --only mutants -j 4``, first on
``d8ade38`` and then on ``5e211a7``, which holds the new bench run and the
RTL fixes of ``1e0c6b3`` and ``f1142f3``. The draw comes from each
expression's own text, so those fixes moved a few mutants: two of the 30
and three of the 20 were drawn afresh. Before our changes the check caught
27 of 30 and 17 of 20, with six survivors:

.. code-block:: text

   survivor 10 (all): lmc_level_plane.v:79: fwd_done_third[1] inverted in 'fwd_done_third == t' (g_third[2].fwd_here)
   survivor 12 (all): lmc_out_buffer.v:52: u_out_buffer.macro_addr[0] inverted
   survivor 21 (all): lmc_packer.v:250: bit 2 of a constant inverted in 'if (rst) begin' (rows_stored)
   survivor 105 (control): lmc_fwd_pass.v:369: the case match for 'S_FORM: begin' stuck at 1 (dc_context)
   survivor 106 (control): lmc_fwd_pass.v:417: fwd_hdr_index[1] stuck at 0 in 'if (word_step == word_last) begin'
   survivor 108 (control): lmc_ingest.v:328: 'words_left != 8'd0' stuck at 0

New test
--------

We added the case ``thirds`` (``model/make_cases.py``) and the bench run
``+test=thirds``. The case has three top-row superblocks of four 64x16
coding blocks, one area each. The quantizer model holds every area back for
800 cycles after the last beat of the one before, so third 2 is filled only
after both passes have finished third 0, and the stream ends in third 2.
The run then needs ``STATUS`` to read 0x9. With mutant 10 the forward done
of third 2 is taken from a done of third 0, which comes too early here, so
third 2 is never freed and ``STATUS`` reads 0x1. The luma transforms of the
case span two words of above context at header indexes 3 and 6, and with
mutant 106 the forward pass reads the wrong header (first mismatch in beat
2). The run adds 0.1 s of simulation, and all twelve runs pass in
``tb/run_bench.sh`` and in the command's bench and coverage checks.

.. list-table::
   :header-rows: 1

   * - item
     - before (``d8ade38``)
     - after (``5e211a7``)
   * - third 2 forward done (mutant 10)
     - survived
     - caught by thirds
   * - output buffer ``macro_addr[0]`` (12)
     - survived
     - survived
   * - ``rows_stored`` reset value (21, now 20)
     - survived
     - survived
   * - ``dc_context`` case match (105, now 107)
     - survived
     - survived
   * - ``fwd_hdr_index`` hold bit (106, now 109)
     - survived
     - caught by thirds
   * - ``words_left`` decrement (108)
     - survived
     - no longer drawn
   * - all drawn / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 19 of 20

Still open
----------

The order of case S4 in the design review, a forward pass that finishes a
third after the reverse pass, could not be made. The reverse pass starts a
block only after the forward pass has handed over its record, and only when
the block before has at most six forward rows left in the buffer. At that
point the buffer holds at most about 2,150 of its 4,080 entries of forward
room, so the forward pass no longer waits for room. It then reads at least
one word in two cycles (the reverse pass takes the macro at most every
other cycle), which is the reverse pass's own rate at six lanes. A monitor
in a separate build saw the forward pass make its last read of an area 6 to
4,405 cycles ahead of the reverse pass, over every area of the eleven runs
that carry traffic.

We found no port-level test for the other three survivors. The reasons
below are our analysis, not a proof. Monitors in the same separate build
agreed with them in nine of the runs: no read that the
guard held back, ``dc_context`` equal to its input on every first word, and
no read of a row not written since the reset.

- ``macro_addr[0]`` inverts the address of every functional write and
  read alike, so each read finds the row that was written. BIST drives the
  macro address past the inversion, but March C- writes every row first
  with a solid background, and BIST starts only with the buffer empty. The
  command does not set the mutant aside because BIST accesses are not
  inverted at the macro pins.
- With ``rows_stored`` starting at 4, the read guard never holds a read
  back. When the packer reads a block's forward rows, every row of that
  block is in the macros or in the two-entry write queue, and a queued
  write takes the port ahead of the read.
- With the case match stuck, ``dc_context`` follows its input in every
  cycle. The input comes from registers loaded only in ``S_REDUCE``, and
  ``dc_context`` is used only on the first word of a block, which lies
  between that block's ``S_FORM`` and the next ``S_REDUCE``.

The ``words_left`` mutant left the draw. It would write the dropped beats
of an out-of-range eob into the words after the block, where the blocks
that own them write them again later. Only an area of more than 512 level
beats could carry them back onto an earlier block, and the quantizer link
rule (which the model also enforces) forbids that area.
