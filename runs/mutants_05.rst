mutants_05: the four open survivors change no output
=====================================================

We looked again for runs that catch survivors 13, 20, 29 and 108 of the
gated RTL's draw (``runs/mutants_04.rst``). Each mutant was applied by hand
to a scratch copy of the RTL at ``30baca5``, switched on by a plusarg so
that one Verilator build serves all four, and the twelve runs of
``tb/run_bench.sh`` were run with each one switched on. All twelve pass with
every one of the four. None of them can change an output, so no run was
added. The mutated design that the sign-off command writes for its check
names each survivor's cell:

.. code-block:: text

   survivor 13 (all): rtl/lmc_out_buffer.v:53: u_out_buffer.macro_addr[0] inverted (Yosys's $mux, pin Y, bit 0 of 8)
   survivor 20 (all): rtl/lmc_packer.v:317: bit 2 of a constant inverted in 'if (rst) begin', in the logic of u_packer.rows_stored (Yosys's $mux, pin B, bit 2 of 9)
   survivor 29 (all): rtl/lmc_rev_pass.v:938: bit 2 of 'offset[o]' stuck at 1, in the logic of u_rev_pass.packed_data (Yosys's $memrd_v2, pin DATA, bit 2 of 5)
   survivor 108 (control): rtl/lmc_fwd_pass.v:363: the case match for 'S_FORM: begin' stuck at 1 as the condition of 'S_FORM: begin', in the logic of u_fwd_pass.dc_context

   assign _04630_ = \u_rev_pass.offset [3'h0];
   assign _04641_ = { _04630_[4:3], _09013_, _04630_[1:0] } + 1'h1;
   assign _04652_ = _04641_ == 4'hb;
   assign _09013_ = _04630_[2] | _09148_[29];

Why each one is equivalent
--------------------------

- Survivor 29 is the read of ``offset[0]`` in the slot 11 compare of the
  second entries, ``offset[0] + 5'd1 == 11``. The prefix sums start at 0,
  so ``offset[0]`` is 0 from the second cycle after power-up, without a
  reset. The design compares 1 with 11 and the mutant 5 with 11, so the
  term is false in both. No value of the other bits could make
  ``(offset | 4) + 1`` equal 11 either, because 10 has bit 2 clear.
- Survivor 108 loads ``dc_context`` from ``dc_context_next`` in every
  cycle instead of in ``S_FORM`` only. ``dc_context_next`` depends only on
  the summary registers loaded in ``S_REDUCE``, and ``S_REDUCE`` always
  moves to ``S_FORM``. After the first ``S_FORM`` from reset both registers
  therefore hold the same value in every cycle except ``S_FORM`` itself, in
  which the mutant already has the new block's context. ``dc_context`` is
  used only at stage 2 of a block's first word, at least four cycles after
  that block's ``S_FORM`` and long before the next block's ``S_FORM``.
- Survivor 20 starts ``rows_stored`` at 4. The counter feeds only the
  ``rows_stored != 0`` term of the read request, and a request matters only
  in a cycle without a write, since a write takes the port, the enable and
  the address. A block's rows enter the write queue at the same edge as its
  row total, and the packer reads blocks in order, so while the head block
  has rows to read and the queue is empty at least one written row is
  unread. The design's guard is then true, as the mutant's always is. The
  mutant's count is at most 260, so it never wraps to 0.
- Survivor 13 inverts bit 0 of the functional macro address for writes and
  reads alike, so each read finds the row that it wrote. The packer reads
  only rows written since the last core reset. BIST takes the macro past the
  inversion, but it starts only with the packer empty and writes every row
  before its first compare, and a core reset that stops it also clears the
  packer's pointers. Only the row in which an entry sits differs. A check
  on that would have to read the macro model inside the design, which the
  command's design check refuses, and no document gives the row mapping.

Monitors in the scratch build agreed with the last three arguments in all
twelve runs: no read that the ``rows_stored`` guard alone held back, no
first word whose ``dc_context`` differed from the value that the mutant
would hold, and no granted read of a row not written since the last reset
and the last BIST write. These are checks of the runs we have, not proofs.

Compaction faults of this kind
------------------------------

The drawn cell is one of 192 reads of ``offset`` in the compaction (six
lanes, sixteen slots, two compares). We forced bit 2 of each one in turn.
Over every count pattern that a group can have (one or two entries for
each valid lane, from a full word down to the word that holds eob - 1, and
the two lanes of a second half word), 72 of them change an entry below the
group's count and 120 cannot. The twelve runs catch 71 of the 72. They miss
lane 3's base-range entry landing also in slot 6. That needs eob - 1 at
place 5 of its word with level 1 or 2, and levels of 3 or more at places 4,
3 and 2, which no case holds. A case of 4x4 blocks with every mix of one-
and two-entry places in the word that holds eob - 1 (510 blocks, 0.2 s)
catches all 72. We did not add it, because the design check allows at most
twelve bench runs and the bench has twelve.

.. list-table::
   :header-rows: 1

   * - survivor
     - finding
     - twelve runs with the mutant
   * - 13, ``macro_addr[0]`` inverted
     - equivalent at the ports
     - pass
   * - 20, ``rows_stored`` reset value
     - equivalent
     - pass
   * - 29, ``offset[0]`` bit 2 in the slot 11 compare
     - equivalent
     - pass
   * - 108, ``dc_context`` case match
     - equivalent
     - pass
   * - bit 2 of ``offset`` in the 192 compaction reads
     - 72 change the stream
     - 71 caught

Still open
----------

All six survivors of the full draw and the one of the control draw are
equivalent, so the bench catches every mutant of both draws that can change
an output. The command's prover still stops on the first memory cell, so it
counts none of them as equivalent, and the mutant item stays at 24 of 30.
Only survivors 16, 27 and 28 have proofs in ``make mutant-proofs``. The
arguments above for 13, 20 and 108 are not proved.

Draw after the packer and BIST repairs
======================================

The draw changed with the repairs and the bench caught 23 of 30. Seven of
the survivors are the equivalent ones argued above or their neighbours in
the same cells. Two were new.

Survivor 25, ``group_count[4]`` at the held row
-----------------------------------------------

The cell is the ``group_count != 0`` test in the fill loop, taken only while
``fill`` is 16. That happens when a group of the superblock's last block
ends a row exactly, because the row is then held until the flush. With the
bit stuck at 0, a group of exactly 16 entries that arrives on the held row
is taken as empty. The held row is not pushed and the 16 entries are lost.

The branch is reachable. A group of 16 is a whole forward row, so the
reverse entries of the last block (header, eob, base and range entries)
must bring the superblock to a multiple of 16, and the block must have 16
or more forward entries. No case holds such a block. We added the
``held_row`` run: one TX_4X4 block alone in its superblock, eob 16, levels
of 15 and more at most places, so 32 reverse entries and 24 forward ones.
The model gives four beats and 56 entries. It shares the ``eobfull`` run.

Survivor 91, entry 3 gate of the staging FIFO
---------------------------------------------

With ``stage_push`` stuck at 1, entry 3 loads ``stage_input`` in every cycle
in which ``stage_tail`` is 3. While fewer than eight groups wait, entry 3
is then free and the extra loads change nothing. With all eight waiting and
the head at entry 3, ``stage_tail`` is also 3 and the head entry is
overwritten by whatever the reverse pass drives, so the mutant can change
the stream. That needs a full staging FIFO, which only the six-lane case
(two groups from one word) can reach, with exactly 3 groups taken modulo 8
before it fills. No test was added for it. The survivor stays open.

.. list-table::
   :header-rows: 1

   * - survivor
     - finding
     - run with the mutant
   * - 25, ``group_count[4]`` stuck at 0
     - changes the stream
     - ``held_row`` fails
   * - 91, ``stage_push`` stuck at 1 at entry 3
     - changes the stream with a full staging FIFO
     - no run catches it
