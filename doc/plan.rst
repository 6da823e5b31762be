Towanda-LMC design plan
=======================

Towanda-LMC is the AV1 coefficient level-map encoder of an 8K encoder SoC.
It takes quantized transform levels from the quantizer, works out every
context that AV1 coefficient coding needs, and sends the symbols with their
contexts to the arithmetic coder as 16-bit entries. It is one flat ASAP7
block with nine SRAM macros, clocked at 1.0 GHz, and it must sustain 3.2
coded positions per cycle on the dense-level workload. The ports, formats
and registers are given in the interface note.

Coding rules
------------

The entries follow the coefficient syntax of the AV1 Bitstream and Decoding
Process Specification, section 5.11.39 (coefficients syntax), with the
contexts of section 8.3.2 (CDF selection process) and the scans of section
7.13.3 and the tables of section 9.3. We use the names of that
specification. The rules below are what the reference model and the RTL
implement.

Sizes
~~~~~

``w`` and ``h`` are the transform's width and height. The coded part is
``cw`` = min(w, 32) by ``ch`` = min(h, 32) (AV1's adjusted size), and
positions outside it are never coded. ``bwl`` = log2(cw). A position is
``pos`` = row * cw + col. The transform size context is
``txSzCtx`` = (``Tx_Size_Sqr`` + ``Tx_Size_Sqr_Up`` + 1) >> 1, the plane
type is 0 for luma and 1 for chroma, and
``eobMultisize`` = min(log2 w, 5) + min(log2 h, 5) - 4.

Scans
~~~~~

- Two-dimensional class: positions by anti-diagonal ``d`` = row + col, in
  increasing ``d``. Within a diagonal, positions go by increasing column,
  except in tall transforms (``ch`` > ``cw``), where they go by decreasing
  column.
- Horizontal class: column by column, each column from row 0 down.
- Vertical class: row by row, each row from column 0 right.

One-dimensional classes are used only where w and h are at most 16.

Block header entry
~~~~~~~~~~~~~~~~~~

Each block that is not a skip header starts with a block header entry. Its
all-zero symbol is 1 when eob is 0. Its context comes from the above and
left contexts over the transform's own width and height in 4-sample units
(``w4`` = w / 4 units from the block's column, ``h4`` = h / 4 from its row).
The above context reads as zero for row 0 of a top-row superblock, and the
left context reads as zero at column 0.

- Luma: if w and h equal the plane block's width and height, the context is
  0. Otherwise ``top`` is the largest cumulative level over the ``w4`` above
  units and ``left`` over the ``h4`` left units. Both zero gives 1; one of
  them zero gives 2 + (max(top, left) > 3); max(top, left) <= 3 gives 4;
  min(top, left) <= 3 gives 5; otherwise 6.
- Chroma: ``above`` is nonzero if any above unit has a nonzero cumulative
  level or DC sign class, ``left`` likewise. The context is
  7 + (above != 0) + (left != 0), plus 3 when the plane block has more
  samples than the transform.

End of block
~~~~~~~~~~~~

``eobPt`` is 1 for eob 1, 2 for eob 2, and otherwise 3 + floor(log2(eob - 1))
- 1, so that eob lies in 2^(eobPt-2) + 1 to 2^(eobPt-1). The first entry
carries ``eobPt`` and ``eobMultisize``. For ``eobPt`` >= 3, the second
carries ``eob_extra``, which is bit ``eobPt`` - 3 of eob - 2^(eobPt-2) - 1,
and the bits below it as literals.

Reverse pass
~~~~~~~~~~~~

Scan index ``c`` runs from eob - 1 down to 0. ``level`` is the magnitude of
the level at scan index ``c``, and ``q(row, col)`` the magnitude at a
position, zero outside the coded part.

- ``c`` = eob - 1 gives a base-at-eob entry with value level - 1 (at most
  2) and context 0 for ``c`` = 0, 1 for ``c`` <= cw * ch / 8, 2 for
  ``c`` <= cw * ch / 4, and 3 otherwise.
- Every other ``c`` gives a base entry with value min(level, 3). Its context
  sums ``mag`` = min(q, 3) over five taps, (0,1), (1,0), (1,1), (0,2), (2,0)
  in (row, col) offsets for the two-dimensional class, (0,1), (1,0), (0,2),
  (0,3), (0,4) for horizontal and (0,1), (1,0), (2,0), (3,0), (4,0) for
  vertical. With ``m`` = min((mag + 1) >> 1, 4), a two-dimensional
  position at (0,0) has context 0 and any other m + offset(min(row, 4),
  min(col, 4)). The offset is 1 where row + col = 1, 6 where row + col is 2
  or 3, and 21 where it is 4 or more, except that in wide transforms
  (``cw`` > ``ch``) columns 0 and 1 take 16, and in tall ones rows 0 and 1
  take 11. A horizontal position has context m + 26 + 5 * min(col, 2) and a
  vertical one m + 26 + 5 * min(row, 2).
- A position with level >= 3 also gives a base-range entry with value
  min(level - 3, 12). Its context sums min(q, 15) over three taps, (0,1),
  (1,0), (1,1) for the two-dimensional class, (0,1), (1,0), (0,2) for
  horizontal and (0,1), (1,0), (2,0) for vertical. With
  ``m`` = min((sum + 1) >> 1, 6), position (0,0) has context m. Otherwise
  the context is m + 7 near the origin (row and col below 2 for the
  two-dimensional class, column 0 for horizontal, row 0 for vertical) and
  m + 14 elsewhere.

Forward pass
~~~~~~~~~~~~

Scan index ``c`` runs from 0 to eob - 1, a word of eight at a time.

- ``c`` = 0 with a nonzero level gives a DC sign entry. Its context counts
  the above and left units over ``w4`` and ``h4`` whose DC sign class is 1
  (minus one each) or 2 (plus one each): a negative total gives 1, a
  positive one 2, zero 0.
- The sign of every other nonzero level goes into the open sign group.
- A level of 15 or more closes the sign group after its own sign, if the
  group holds any bit, and then gives a Golomb remainder entry.
- At the end of each word the open sign group is sent if it holds any bit.
  A sign group never spans two words.

The cumulative level of a block is the sum of all its level magnitudes,
limited to 63, and its DC sign class is 0 for a zero level at position 0,
1 for a negative one and 2 for a positive one. After the block, both are
written to its ``w4`` above units and ``h4`` left units. An all-zero block
writes zeros. A skip header writes zeros over the plane block's width and
height.

Order
~~~~~

A block gives its header entry, its end-of-block entries, the reverse-pass
entries in decreasing ``c`` (each position's base or base-at-eob entry
followed by its base-range entry), then the forward-pass entries in
increasing ``c``. A block with eob 0 gives its header entry alone, and a
skip header gives nothing. Blocks follow in arrival order.
