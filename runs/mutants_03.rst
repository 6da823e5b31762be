mutants_03: the three survivors against the bench that release 1.3 holds
========================================================================

Before the bench is held for the power work, we looked once more for a
test that catches any of the three surviving mutants. The check was run
with ``signoff run signoff/towanda_lmc.toml --only mutants -j 4`` on the
RTL of ``711baa3`` (release 1.2's change folded in, version 3), and again
in the clean-clone CI run. The draw is the same as in ``mutants_02``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 595 s
           note: survivor 12 (all): rtl/lmc_out_buffer.v:52: u_out_buffer.macro_addr[0] inverted
           note: survivor 20 (all): rtl/lmc_packer.v:250: bit 2 of a constant inverted in 'if (rst) begin', in the logic of u_packer.rows_stored
           note: survivor 107 (control): rtl/lmc_fwd_pass.v:373: the case match for 'S_FORM: begin' stuck at 1 as the condition of 'S_FORM: begin', in the logic of u_fwd_pass.dc_context

28 of 30 and 19 of 20 are caught. We found no port-level sequence that
tells any of the three from the design, and the bench is unchanged. A
check inside the design is no way out either, since the sign-off command's
design check refuses a bench that reaches inside the design, and the bench
already has its twelve runs. The reasons below come from reading the RTL.
They are arguments, not proofs, and no formal check was run on them.

- ``rows_stored`` reset to 4 (20). The counter feeds only the
  ``rows_stored != 0`` term of the read request. A block's rows enter the
  write queue at the same edge as its row total, and the packer reads only
  from the oldest block whose total is known. When that block still has
  rows to read and the write queue is empty, all of its rows are written,
  and every earlier block has been read in full, so at least one written row
  is unread and the true count is at least 1. The mutant therefore changes
  the request only in cycles with a write pending, and then the write takes
  the port in both designs. With about 260 rows against 9 bits the counter
  cannot wrap.
- ``macro_addr[0]`` inverted (12). Every functional access is mapped alike
  (row a to row a^1), and BIST accesses pass outside the inversion. A
  difference would need a functional read of data that BIST wrote last.
  After a core reset the packer reads a row only after writing it. BIST
  starts only with the buffer empty, writes every row before it reads one,
  and a complete March C- leaves every row 0. Only a core reset stops BIST
  part way, and it also clears the packer's pointers. So each functional
  read is preceded by a functional write of the same row in both designs.
- ``dc_context`` loaded in every cycle (107). Its next value depends only
  on four registers loaded in ``S_REDUCE``, which always moves to
  ``S_FORM`` in the next cycle. After the first ``S_FORM`` following a reset
  the mutant's register equals the design's in every cycle. Before that it
  may differ, but it reaches only the forward entry data, which the packer
  takes only with a valid entry, and an entry needs a word issued in
  ``S_WORDS`` after ``S_FORM``.

The bench as committed in ``711baa3`` passes all twelve runs (rate 3.723
positions a cycle, ``LAT_MAX`` 8, small-block rate 0.525), with coverage of
98.17% of lines and 96.00% of branches.
