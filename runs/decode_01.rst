decode_01: decoder cross-check of the coder-link entries
========================================================

Until this run the entries were held only to the reference model, so a
context rule misread the same way in the model and the RTL would have
passed the bench. ``model/decode_check.py`` now reads every case from the
coder's side. It walks the entries of ``expect.hex`` in the order of the
coefficient syntax of the AV1 Bitstream and Decoding Process Specification
(section 5.11.39), rebuilds the levels of each block from the symbols, and
derives each context of section 8.3.2 from what it has decoded so far. It
imports nothing from ``lmc_model.py`` and keeps its own size tables, scans,
taps and above and left units.

For each block the decoder works as follows:

- It reads the block header entry, derives the all-zero context from its
  above and left units over the transform's ``w4`` and ``h4`` units, and
  compares it with the entry, together with the transform size context,
  plane type and class from the legalised header.
- It takes ``eobPt``, ``eob_extra`` and the literal bits, rebuilds eob and
  compares the eob size class and the class context.
- In the reverse pass it takes the base-at-eob, base and base-range
  symbols from eob - 1 down to 0, derives each context from the magnitudes
  already rebuilt (five taps for base, three for base range) and stores the
  level up to 15.
- In the forward pass it takes the DC sign with its context from the DC
  sign classes of the above and left units, the sign groups of each word
  of eight and the Golomb remainders.
- It writes the cumulative level (limited to 63) and the DC sign class to
  its above and left units, or zeros for an all-zero block or a skip
  header.

The rebuilt eob and levels are then compared with the legalised header
and the levels of ``stim.hex``. Around the blocks the check holds the
superblock padding and ``ac_last`` to the interface note, each superblock
count to ``counts.hex`` and all eleven lines of ``meta.hex`` to the figures
derived from the two streams.

Run
---

Both targets were run from commit ``b7ab4dc`` with
``make -f model/model.mk decode-check decode-check-fails
DECODE_DIR=/var/cache/towanda/decode``. The whole check takes about 2 s.

.. list-table::
   :header-rows: 1

   * - case
     - superblocks
     - blocks (skip, all-zero)
     - coded positions
     - entries
     - result
   * - ``biglevels``
     - 2
     - 12 (0, 0)
     - 12,288
     - 49,188
     - pass
   * - ``eobfull``
     - 4
     - 108 (0, 0)
     - 18,156
     - 37,896
     - pass
   * - ``mixed``
     - 8
     - 108 (14, 2)
     - 15,129
     - 25,674
     - pass
   * - ``reset_a``
     - 2
     - 30 (4, 0)
     - 5,245
     - 8,509
     - pass
   * - ``reset_b``
     - 2
     - 30 (4, 0)
     - 5,466
     - 10,137
     - pass
   * - ``small``
     - 2
     - 768 (0, 0)
     - 6,600
     - 12,984
     - pass
   * - ``stalls``
     - 2
     - 30 (4, 0)
     - 3,619
     - 6,383
     - pass
   * - ``thirds``
     - 3
     - 36 (0, 9)
     - 346
     - 635
     - pass
   * - ``workload``
     - 8
     - 48 (0, 0)
     - 49,152
     - 72,936
     - pass

Entries are non-pad entries. The last line of the check was
``9 passed, 0 failed``, so the decoder found no mismatch between the
entries, the levels and the model's reading of the plan. Over the nine
cases every context value that the rules can give was carried at least
once: all-zero 0 to 12, base 0 to 40, base range 0 to 20, base at end of
block 0 to 3 and DC sign 0 to 2. The blocks cover all 19 transform sizes,
the three classes, both plane types, eob size classes 0 to 6, sign groups
of one to eight bits, and the five out-of-range headers of ``mixed``.

Planted faults
--------------

``make decode-check-fails`` plants one fault in each of two copies of
``mixed`` and needs the check to fail on the field that the fault moves:

.. code-block:: text

   FAIL context_off: first mismatch at block 0 (stim beat 0), entry 17 (beat 1 lane 1), base context: expected 7, got 8
   FAIL level_off: first mismatch at block 0 (stim beat 0), entry 31 (beat 1 lane 15), level at scan index 1: expected 20, got 21

The target also fails when a sed script no longer changes the file. Besides
the target, a script in the scratch folder flipped one random bit of one
non-pad entry at a time, 80 times in ``small``, 80 times in ``mixed`` and 10
times in ``workload``. All 170 copies failed the check. Copies with a
missing ``meta.hex``, an ``expect.hex`` cut short, a ``stim.hex`` cut inside
a block and an entry of kind 0 with fields set also failed, each with its
own message.

Where the plan differs from AV1
-------------------------------

The decoder follows the plan's Coding rules and the interface note where
they define something differently from AV1:

- The block sends entries to the arithmetic coder, each symbol with its
  context, rather than a bitstream (interface note, Symbol entries).
- The base range of a position is one entry holding min(level - 3, 12)
  with one context, where AV1 reads up to four ``coeff_br`` symbols with
  that context (interface note, Symbol entries).
- The signs of the positions after scan index 0 go in sign-group entries
  of up to eight bits, one group for each word of eight scan positions,
  and a group closes before a Golomb remainder (plan, Coding rules, Forward
  pass). The bits keep AV1's order, one sign after another with each
  remainder after its own sign.
- A Golomb remainder is one entry holding level - 14, and the ``eob_extra``
  literal bits are one field with the most significant bit first (interface
  note, Symbol entries).
- A skip header writes zeros to the above and left units over the plane
  block's width and height (plan, Coding rules, Forward pass). AV1 clears
  the same units of every plane in ``reset_block_context``.
- The above units read as zero for row 0 of a top-row superblock and the
  left units at column 0 (plan, Coding rules, Block header entry). AV1
  clears the above context at the start of a tile and the left context at
  the start of each superblock row, which gives the same values as long as
  the blocks cover each superblock.
- A block may not cross the right or bottom edge of the frame (interface
  note, Quantizer link), so no read of the above or left units is limited
  to the frame as in AV1 (``x4 + k < maxX4``).
- Out-of-range header fields are legalised before coding (interface note,
  Quantizer link). AV1 has no such case, and the decoder applies the same
  rules in the same order as the model's notes give.
- Every superblock ends on a whole beat of pads with ``ac_last``, and a
  superblock with no entry gives one beat of pads (interface note, Coder
  link).

The plan is silent on the range of ``eobPt``. The decoder takes AV1's
alphabets of ``eob_pt_16`` to ``eob_pt_1024``, so ``eobPt`` may run from 1
to ``eobMultisize`` + 5.

Not checked
-----------

- The arithmetic coder itself, the CDF tables and their adaptation. The
  check compares the fields that choose a CDF (contexts, transform size
  context, plane type, eob size class), and the binarisation of base range,
  the Exp-Golomb bits and the literal bits are taken as the entries give
  them.
- The ``eob_extra`` context (transform size context, plane type and
  ``eobPt`` - 3) has no field in the entry and is not compared.
- AV1 reads a ``transform_type`` symbol for a luma block after
  ``all_zero``. The interface note lists no entry for it, so the decoder
  expects none and the coder must take it from elsewhere.
- No copy of the specification's scan tables or of
  ``Coeff_Base_Ctx_Offset`` was at hand. The decoder builds its scans from
  the plan's rule and takes wide and tall from the coded size, as the plan
  does. A misreading of those tables would therefore be shared by the plan,
  the model, the RTL and this check. This matters most for ``TX_32X64`` and
  ``TX_64X32``, which the plan treats as square.
- The check reads the model's ``expect.hex``. The RTL is held to that file
  by the bench, which was not run here.
- Each case starts from a core reset. No case reads a unit that nothing has
  written since the reset, so that failure path was not exercised by a case.
