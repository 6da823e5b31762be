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
  increasing ``d``. Within a diagonal, positions go by increasing column in
  wide transforms (``cw`` > ``ch``) and by decreasing column in tall ones.
  Square transforms alternate: odd diagonals go by decreasing column and
  even ones by increasing column (the zig-zag of AV1's square default
  scans).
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
  (w > h) columns 0 and 1 take 16, and in tall ones (w < h) rows 0 and 1
  take 11. ``TX_64X32`` is therefore wide and ``TX_32X64`` tall, although
  both code a square part. A horizontal position has context
  m + 26 + 5 * min(col, 2) and a vertical one m + 26 + 5 * min(row, 2).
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

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - macros
   * - ``lmc_ingest``
     - credit receiver, header check, 16-beat input FIFO, area assembly into the filling third
     -
   * - ``lmc_level_plane``
     - three thirds of two macros each, header store of 16 records a third, third states, read arbitration
     - 6 x 256x128
   * - ``lmc_rev_pass``
     - reverse-scan sequencer, neighbour window, ``LANES`` lanes (``lmc_rev_lane``), end-of-block, base and base-range entries
     -
   * - ``lmc_fwd_pass``
     - forward-scan sequencer, eight lanes (``lmc_fwd_lane``), block header entry, DC sign, sign groups, Golomb remainders, cumulative level, left context
     -
   * - ``lmc_line_buffer``
     - above context, 8 bits for each 4-sample unit (6-bit cumulative level, 2-bit DC sign class): luma units 0 to 1,023, Cb 1,024 to 1,535, Cr 1,536 to 2,047
     - 1 x 256x64
   * - ``lmc_packer``
     - merges both streams in bitstream order, fill count, superblock padding, room accounting for reads, latency monitor
     -
   * - ``lmc_out_buffer``
     - output buffer of 256 rows of sixteen entries, staging rows, 8-row flop FIFO, coder-link stage
     - 2 x 256x128
   * - ``lmc_regs``
     - AXI4-Lite slave and registers, per-superblock symbol count, latency high-water mark
     -
   * - ``lmc_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS, BIST_START, BIST_STATUS and SCAN_MODE
     -
   * - ``lmc_mbist``
     - March C- sequencer driving a pipelined bus to the collar in every SRAM wrapper
     -

SRAMs, clock gates and synchronizers sit behind the wrappers
``lmc_sram_256x128``, ``lmc_sram_256x64``, ``lmc_clock_gate``, ``lmc_sync``
and ``lmc_reset_sync``.

Level plane
-----------

A third holds one area: a run of whole blocks in arrival order, at most 16
blocks and 512 level words, ended by the last-of-area flag. Blocks lie one
after another from word 0, each starting on a word, and a skip header or a
block with eob 0 takes no word. Even words sit in the third's first macro
and odd words in its second. The header of every block is kept as a 52-bit
record (the header fields and the block's first word address) in a header
store of 16 records for each third, so a third of 4x4 blocks needs no level
word for its headers.

A third moves through four states:

- FREE: empty. The ingest takes the next free third when a header arrives.
- FILLING: the ingest writes its headers and levels.
- READY: the last block's levels are in. The passes may read it.
- CODING: the forward pass has started it.

A third becomes FREE again only when both passes have made their last read
of it. The forward pass can still be reading a third's last block after the
reverse pass has finished it, so freeing on the reverse pass alone would let
the ingest overwrite words under a forward read. The level plane asserts
that no read goes to a FREE or FILLING third.

The reverse and forward passes read in the same cycle and are arbitrated
per macro, the reverse pass first. While both read one third, they clash
at most once, because one walks down and the other up through alternating
macros.

Pipelines
---------

The reverse pass reads one word a cycle in reverse scan order and gives
each of its lanes one position. Its stages are:

1. address and scan position of each lane
2. SRAM read into a register next to the lanes
3. window update and tap select
4. context sums
5. entry formation and per-lane count
6. prefix sums of the counts
7. slot select and compaction
8. staging register in the output buffer

The window holds the levels that follow the current word in scan order. A
two-dimensional tap lies at most 64 scan positions after its position (the
(0, 2) tap of a position on the main diagonal of a 32x32 block), and a
one-dimensional tap at most four lines of 16, also 64 positions. The end of
block entries of a block go out in a cycle of their own, ahead of its first
word, so no cycle brings more than sixteen entries.

With ``LANES`` below eight a word takes two cycles, so the reverse pass
gives 8 / ceil(8 / ``LANES``) positions a cycle: 8 at eight lanes and 4 at
six. Seven lanes gain nothing and are not allowed.

The forward pass rereads the block's words in forward order through eight
lanes. It runs up to one block ahead of the reverse pass and forms the
block header entry, which needs the above and left contexts, before the
reverse pass starts that block.

Output buffer and ordering
--------------------------

The output buffer is the two 256x128 macros, addressed together as 256
rows of sixteen entries, with staging registers in front of them: the row
being filled for each stream and a FIFO of 8 rows in flops. An entry has
reached the buffer when it is in a staging register. The macros are
written in whole rows only, and writes take the port before reads.

The reverse stream is large (about 1.5 entries a position on the dense
workload) and goes straight through to the coder link. The forward stream
is small (about 0.18 entries a position) and is buffered, then read back
once the block's reverse stream is out. The rules are:

- The forward pass may start block k + 1 once the reverse pass has started
  block k. It is never more than one block ahead.
- The reverse pass may start block k once the forward pass has handed over
  block k's record (its header entry), and once block k - 1's forward
  entries will have left the buffer by the time block k's first entries
  arrive.
- The reverse pass issues no read while any of its own entries wait in the
  buffer.
- Every level read is issued only when the staging registers and the
  buffer have room for the largest number of entries that the word can
  give, so a word's entries never stall after its read.
- The forward pass waits only for buffer room, and the buffer drains once
  the reverse stream of the same block is out.

No deadlock. The reverse pass waits only for the forward pass's record and
for the reader. The forward pass waits only for buffer room and for the
reverse pass to start the previous block. The reader waits only for the
coder. Buffer room for the forward pass is freed by the reader, which
drains block k's forward entries as soon as block k's reverse stream is
out, and that stream never waits on the forward pass once it has started.
The forward pass is at most one block ahead, and the buffer holds two
worst-case blocks of forward entries (2,048 entries each, every level 15 or
more), so block k + 1's forward entries always fit behind block k's. There
is therefore no cycle of waits, and every block finishes while the coder
takes beats.

Throughput and latency
----------------------

On the dense workload (4:2:0 superblocks of 32x32 transforms with eob
1,024, level magnitudes with P(0) = 0.20, P(1) = 0.30, P(2) = 0.20, 3 to 14
at 0.27 in all and 15 to 270 at 0.03) a position gives 1 + 0.30 reverse
entries and about 0.18 forward ones. The reverse pass reads 8 positions a
cycle, the coder link carries 16 entries a cycle, and the ingest takes 8
levels a cycle. A block then costs 128 reverse cycles, one end-of-block
cycle, and about 10 cycles while the previous block's forward entries
leave the buffer, so 1,024 positions take about 139 cycles. That is about
7.4 positions a cycle at eight lanes and just under 4 at six. The
target is 3.2, from 2.99 G coefficients a second for 8K60 4:2:0 at
1.0 GHz with 7% margin. The bench measures the rate over areas 2 to N of a
run of 16 areas with the coder always ready.

Latency is counted from the cycle a word is read to the cycle its last
entry is in a staging register, at most 8 cycles. A tag travels with every
word, the packer asserts the bound, and ``LAT_MAX`` keeps the largest value.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 1.0 ns (10 ns in the scan modes)
     - port, entering at the middle of the north edge
   * - ``s_axi_aclk``
     - 2.0 ns (10 ns in the scan modes)
     - port, ``clk`` divided by 2 outside the block, rising edges aligned
   * - ``tap_tck``
     - 20 ns
     - port, asynchronous

The constraints define ``s_axi_aclk`` as a generated clock of ``clk`` on its
own port, so paths between the two domains are timed and the crossing check
sees one domain. A register-domain event that the core must see once is
passed as a toggle, because a 2 ns pulse is seen by two core edges. The
only asynchronous crossings are the BIST request and BIST status between
the TAP and the core, through ``lmc_sync``, and the scan mode, which is
static while in use.

Each reset asserts through a pair of ``DFFASRHQNx1`` flops, cleared
directly by the reset port and outside the scan chains, and then two plain
flops in the same domain. Only the output of the plain flops drives the
synchronous resets of the domain, so both reset edges are timed against
its clock. The pair also gives a guard, high from the assertion until the
plain flops release, which holds each port's handshake outputs low and, in
the register domain, masks the three AXI valids, so that no transfer is
taken or answered before the synchronous reset has acted. The guard's
rising edge is untimed, so a register flop may sample the masked valid at
any phase of the assertion, and the synchronous reset clears it two to
three edges later. ASAP7's
scan flops have no reset pin, so every other flop takes the reset as a
synchronous input. ``lmc_clock_gate`` ORs its domain's reset into the
enable, so a gated register still sees its reset. The TAP's flops are
cleared by ``tap_trst_n`` directly and reset with TCK stopped.

What each reset does alone is given in the interface note. A core reset
drops ``q_link_up``, ``ac_valid`` and ``ac_link_up`` and everything
accepted. The quantizer restarts the tile, and the coder discards the tile
it had not finished.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan mode
     - ``scan_en``
   * - ``func``
     - 1.0 and 2.0 ns
     - 0
     - 0
   * - ``scan_shift``
     - 10 ns, TCK still
     - 1
     - 1
   * - ``scan_capture``
     - 10 ns, TCK still
     - 1
     - 0
   * - ``mbist``
     - 1.0 and 2.0 ns, BIST owns the macros
     - 0
     - 0

Scan mode is the decoded SCAN_MODE instruction of the TAP, and the scan
modes set it by case analysis on that net, because the tester selects the
instruction before it starts scan and holds it while scan runs.

From the clock tree on, the layout stages load all four modes, each at the
slow and fast corners, and repair setup and hold across all eight at once.
A shift path or a scan port then gets its hold buffers from the mode that
times it, and no fix is made by hand. Every port that switches has a buffer
beside its pin (``BUFx4``, sized by repair), except the three clock ports,
which drive the tree's root buffers.

Test
----

- Full scan in 16 chains. Every flop is a scan flop except the TAP's, the
  reset synchronizers' pairs and the first stage of each ``lmc_sync``. The
  chains are cut from a placement order along the strip and balanced to
  within one flop.
- A lockup latch (``DLLx1``) goes wherever a chain passes between ``clk``
  and ``s_axi_aclk`` flops or between two first-level branches of the
  clock trunk. Taps within one half are balanced to one target, and on
  the released database the 159 links between them had at most 67.7 ps
  (SS) and 39.2 ps (FF) of shift skew against 67.2 and 37.0 ps inside one
  tap's tree, with hold slack of at least +49.2 and +17.1 ps
  (``scan_skew_01``), so they take no latch.
- March C- runs on all nine macros in parallel from one sequencer. Each
  collar compares its own read data and keeps its own fail flag.
- The TAP gives IDCODE, BYPASS, BIST_START, BIST_STATUS and SCAN_MODE. The
  manufacturer field of IDCODE is zero, for chip integration to set.

Floorplan
---------

The block is a 5:1 strip between motion search (north) and the loop filter
(south), with the data flowing west to east. The quantizer link enters on
the west edge, the coder link leaves on the east edge, and the AXI4-Lite,
TAP and scan ports sit on the north edge at its west end. ``clk`` and
``rst_n`` enter at the middle of the north edge.

The outline is derived from the synthesized netlist at 50% utilization,
counting standard cells, taps and macros over the core as the sign-off
report does. With six lanes (``route_03``):

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - standard cells
     - 11,084
   * - scan flops over plain flops
     - 1,215
   * - taps
     - 321
   * - macros (8 x 16.72 x 84.0 and 16.72 x 42.0 um)
     - 11,938
   * - core at 50%
     - 49,367

At 5:1 this gives a core of 496.854 x 99.360 um (368 rows) and a die of
501.174 x 103.680 um (51,962 um2), with 2.16 um for the pins on every side.
These figures were fixed at RTL freeze and stand in the flow settings as
numbers, so that port buffers, hold buffers or an RTL fix do not move the
outline. The floorplan stage still prints what the netlist in hand would
need at 50%, and the utilization check reports the used share of the fixed
core against the 50% of the freeze. The core is well above the 86 um
that upright macros need, so the macros stand upright and
keep the direction of their M4 pins and supply stripes (R0, MY and R180). The plan's estimate
of 6,800 um2 of cells was low because the RTL holds about 16,700 flops
against the 10,000 planned.

.. list-table::
   :header-rows: 1

   * - x (um, core)
     - contents
   * - 0 to 68
     - ingest at the west edge, registers, TAP, BIST sequencer and scan
       port buffers in the north-west corner
   * - 68 to 199
     - level plane: three mirrored pairs of 256x128 macros, pins facing
       across 10 um channels that hold the read steering, the BIST collars
       and the hold buffers, each channel held to half density in placement
   * - 199 to 380
     - reverse lanes and window, forward lanes, packer
   * - 380 to 447
     - line buffer (north) and the two output buffer macros; the line
       buffer and bank 0 face west across 8 um channels, bank 1 is turned
       (R180) to face east towards its readers, with its read data pins at
       the north end of the face
   * - 447 to 497
     - coder-link stage at the east edge

The macros stand 1 um inside the core's south edge (the line buffer 1 um
inside its north edge), and a band of about 14 um above the south-aligned
groups carries the clock trunk and the east-west traffic that does not
take M6 over the macros. The strip between each macro and the die edge
that it stands against has no rows, and global routing used it for
east-west nets under the output banks, overflowing where it opens out at
the bank corner. Routing blockages on M2 to M4 close each strip, a halo
short of the macro's sides so that the pins at the corners of the pin face
stay reachable, and detailed routing starts only from a global route with
no overflow. A pin face that opens onto placed cells rather than a channel
(line buffer, bank 1) has a 4 um strip in front of it held to half density
in placement, as the channels are. The band above the level plane and a
strip beside each end of the plane (20 um west, 10 um east, from the
macros' mid height up) are held to 70% density, since the plane's logic
otherwise gathers there at full density and overflows the horizontal
tracks. M6 is the only horizontal signal layer above the
macros, with 1,312 tracks over 84 um, so only selected read ports, never
raw macro outputs, cross a group.

The clock trunk starts under the ``clk`` pin and runs east and west along
the north band to eight taps, and the tree builder works below the taps,
with its leaves aimed at 50 ps of slew at the registers at the slow
corner, so that clock-pin slew stays well under the 60 ps limit at
typical without a tree sized for sharper edges than that.
The taps are balanced to within 10 ps. ``s_axi_aclk`` is a small tree in
the north-west corner, delayed to the core tree's latency there.

From release 1.3 each SRAM clock pin hangs behind its wrapper's clock gate
and a BUFx4, and rarely loaded register banks hang behind gates of their
own. Before the tree is built, the clock-tree stage places each gate at the
middle of what it clocks (a macro's gate and buffer at the macro's clock
pin), copies a gate of more than 32 registers once for each group of 32
neighbours, and sizes the banks' gates to ICGx5 so that each drives its registers
directly. The tree builder then hangs the gates at its leaves, where their
registers come later than the free ones by the gate's own delay. A gate that
is late moves up its tree to the lowest net from which its registers reach
the target, which also leaves its enable as much of the cycle as it can,
and gates that come early get delay buffers in front of their clock pin.
Should a gate be late even from the top of its tap, the free registers of
every tap are first delayed to it by a chain ahead of their own trees.

Spare cells
~~~~~~~~~~~

A logic fix after tape-out is made in metal alone with spare gates that
stand in the layout from the start. How far such a fix may reach sets the
spare grid. A fix takes the net from the fix point to a cluster, driven by
the design's own gate (at worst an x1 gate, the weakest drive the flow
allows), and the spare's output back, driven by the spare (x2). Each leg is
as long as the Manhattan distance D from the fix point to the cluster.
Against the worst setup slack of the signed-off layout (+88.5 ps at SS,
``signoff_02``) a fix may spend 50 ps on wire, which leaves the spare
gate's own delay (about 15 to 20 ps at SS) and some margin. With the kit's
signal wire (32.3 ohm and 0.173 fF per um) and the slow corner's load
slopes (5.38 ps/fF for NAND2x1, 2.73 ps/fF for NAND2x2 at 40 ps input slew)
the added delay is 1.41 D + 0.0056 D\ :sup:`2` ps, and the reach is
D = 31.6 um. Every point of the core lies within D of a grid point when
half the pitch across plus half the pitch along is at most D. Of the grids
that meet this, three rows across needs the fewest clusters:

.. list-table:: Spare grid (``scripts/spare_reach.py``, ``make spare-plan``)
   :header-rows: 1

   * - rows across
     - pitch along x across (um)
     - clusters
   * - 2
     - 13.43 x 49.68
     - 74
   * - 3
     - 29.23 x 33.12
     - 51
   * - 4
     - 38.22 x 24.84
     - 52
   * - 5
     - 41.40 x 19.87
     - 60

So 17 x 3 grid points, 51 clusters of 15 cells, 765 spare cells, 1.0% of
the 76,513 cells of synthesis. A cluster holds what a metal fix usually
needs, at the drives that the flow allows and none that the dont-use list
bars, in two rows of about 3.5 um so that it fits the 6 um between the
output banks:

.. list-table:: One spare cluster
   :header-rows: 1

   * - cells
     - count
     - inputs tied to
   * - TIELOx1
     - 1
     - (drives the first row's inputs and the flop's D)
   * - INVx2, BUFx2
     - 2 each
     - TIELO
   * - NAND2x2, NOR2x2
     - 2 each
     - TIELO
   * - AOI22x1, OAI22x1
     - 1 each
     - TIEHI
   * - XOR2x2, XNOR2x2
     - 1 each
     - TIEHI
   * - DFFHQNx1, no scan
     - 1
     - D on TIELO, clock on the core clock
   * - TIEHIx1
     - 1
     - (drives the second row's gate inputs)

The clusters are placed by the placement stage after global placement.
Each grid point takes the nearest place in the rows where a whole cluster
fits and that no cluster placed before it already serves (within half the
smaller pitch). Rows stand only outside the macros, their keep-out halos
and the closed strips at the die edge, so a point over a macro moves into a
level-plane channel, the band along the north edge or the open rows beside
a group, and clusters stand at both ends of the strip. The gates and the
tie nets are dont_touch, so no repair or resize removes them; legalization
moves the design's cells around the clusters, which stand FIRM.

The spare flop is clocked now: its clock pin is on the core clock, so the
tree builder hangs it on the leaf of its eighth of the strip, which adds
51 sinks to the 16,700 registers of the core tree. A fix joins its D and QN
in metal and takes the clock it already has; the hold of the new path is
then checked on the fixed layout, and spare buffers serve as delay. Its D
is tied, so no path ends or starts at it today and hold repair adds
nothing for it. It has no scan input, the chains leave it out, and they
stay at 16, balanced within 1%, as before.

The floorplan check counts the spares by kind against this section and
measures, for every register of the standard-cell area, the Manhattan
distance from its centre to the nearest cluster's centre against the reach
of 31.6 um. On the placement and on the final database of release 1.1
(``release_1_1``) the farthest of the 16,739 registers lies 31.2 um from
its nearest cluster (``u_rev_pass.q2_band[1][7]``). The pitch along the
strip is set by the registers near the north and south edges, which only
the nearest grid row serves; inside the strip the grid is closer than it
needs to be, and on the placement of release 1.1 21 of the 51 clusters
could each be lost with every register still within reach, while each of
the other 30 leaves up to 254 registers beyond it (``make spare-loss``).
The check therefore counts the clusters as well as measuring the reach, and
a copy of the placement without cluster 2 (west end, north row) fails it on
both.

Power
-----

VDD and VSS run as M1 and M2 rails on the rows, straps on M5, M6 and M7,
and a mesh on M8 and M9 fed from bumps on a 50 um grid, VDD and VSS
alternating. Each bump's footprint on M9 is the source for the drop
analysis. The SRAMs' M4 supply stripes are crossed by M5 straps in a macro
grid. We count every SRAM at one access per cycle (6 mW per 256x128 and
3.5 mW per 256x64, 51.5 mW in all), which is the BIST condition and a safe
bound for the functional one. The limit is 3% at 1.25 times the dense
workload's power, and static drop is linear in current, so we judge 2.4% at
the workload's own power.

The flow's own estimate at placement (164 mW at the slow corner, activity
0.2 on the inputs) gave 1.24% on VDD and 1.76% on VSS. The sign-off figure
comes from the workload's simulated activity on the routed database.

RTL freeze
----------

The RTL is frozen at the six-lane netlist of the first full pass
(``route_03``). The outline that 50% utilization gives on its measured
area is a core of 496.9 x 99.4 um inside a die of 501.2 x 103.7 um, 5:1,
with the quantizer link on the west edge, the coder link on the east edge,
and the register, TAP and scan ports on the north edge at its west end.
From here on an RTL change needs a reason from a report, a review finding
or a failing test, and the outline stays as fixed.

Changes after the freeze, each with its report (``runs/synth_02.rst``):

- Reads that could pass the end of an array (synthesis warnings SV-276 in
  ingest, level plane, reverse and forward pass, and two more that
  equivalence named) read a defined value for every index.
- Registers loaded in exclusive branches are loaded under one enable, so
  that equivalence finds no x in the RTL and treats none as a don't-care.
- The RTL assertions wait for a completed reset, so a simulation from random
  register state does not fail them before reset has acted.
- Release 1.2's change (``STATUS.ERROR`` and version 2, below) was made
  as a metal-only fix with its RTL and bench as patches. For release 1.3,
  an all-layer revision, both patches are part of ``rtl/`` and ``tb/``.
- Release 1.3 reads version 3 (``ID`` 0x544C_4D03, IDCODE 0x37A4_C001),
  because its new placement gives new scan chains and the tester picks the
  chain view by the version field (test protocol, "Releases").
- Release 1.3 clocks each SRAM macro only in the cycles that access it.
  The wrapper's ``lmc_clock_gate`` takes the steered ``ce`` (functional or
  BIST) as its enable and drives the macro's clock pin through a BUFx4,
  because the gate alone cannot drive the pin within the clock slew limit.
  The BIST collars stay on the free clock, since a gate on one bus bit
  alone would miss either the start of BIST or the cleared operation at its
  end. The two output banks have one gate each, because each gate sits
  beside its own macro and the BIST collars steer each bank's enable apart.
- Release 1.3 also gates the register banks of 8 or more flops that load in
  under 5% of the workload's cycles: 103 new gates (header slots, staging
  entries, ingest FIFO rows, forward-pass windows, held words and left
  units, packer rows, records and hold word, register write data and
  others), with their hold multiplexers removed. With the register bank's
  and the BIST sequencer's gates, 8,736 of the 16,736 flops of synthesis
  hang behind a gate. The bank list and the
  gates are in ``scripts/gated_banks.txt`` and the output of ``make
  check-gating``. Every gate's test enable is scan mode and every gate opens
  under its domain's reset.

ECO for release 1.2
-------------------

Release 1.2 changes the revision identifiers and adds the ``ERROR`` bit to
``STATUS`` (interface note, registers and TAP). It is made as a metal-only
change on release 1.1's final database. The RTL and bench of release 1.1
stayed frozen, and the change to both was a patch in ``eco/release_1_2``
at commit ``df25798``, which builds release 1.2. The equivalence and RTL
checks proved the changed netlist against the synthesis of the patched RTL
and against the patched RTL.

We derive the change against release 1.1's final netlist and not from the
patched synthesis. A copy of the new synthesis's cones for the read data
bits would take the whole read multiplexer and address decode, about 15
gates a bit, more than the clusters within reach hold. Instead the existing
decode and multiplexer nets are reused and only the terms that change are
added:

- ``ID`` bit 0 (1 to 0). The read data bit 0 is built inverted, so that any
  term that is high clears it. The ID word's decode (``u_regs._0375_``) is
  ORed into the term for an unknown address (``u_regs._0389_``, the
  complement of the known-address net ``net3947``) as
  NAND2(``net3947``, NOT ``u_regs._0375_``).
- ``ID`` bit 1 (0 to 1). The ID word's decode is ORed into the multiplexer
  term that feeds input C of ``u_regs._0968_`` (``u_regs._0413_``) by a NOR2
  and an inverter.
- ``STATUS`` bit 4. ``ERROR`` = ``errors[0] | errors[1] | errors[2]``,
  taken from the three flops' outputs (QN of bits 0 and 1, and the inverted
  bit 2, ``u_regs._0185_``), ANDed with the STATUS word's decode qualified
  by a known address (NOR2 of ``u_regs._0389_`` and ``u_regs._0411_``), and
  ORed into the read multiplexer's existing bit 4 term (``u_regs._0530_``)
  ahead of the data flop's gate ``u_regs._0973_``.
- ``IDCODE`` bits 28 and 29 (1 0 to 0 1). The capture term of IDCODE moves
  from bit 28 to bit 29 by exchanging the two bits' gates: the AO221 that
  has the capture input (``u_tap._289_``) now feeds ``dr_shift[29]`` and
  the AO32 without one (``u_tap._263_``) feeds ``dr_shift[28]``, each with
  the other bit's hold and shift data inputs. No gate is added.

Cluster 8 is the only cluster within the reach of 31.6 um of every pin
that the change joins (its nearest neighbours, clusters 5 and 11, are 41
and 54 um from the farthest). It holds two NAND2, two NOR2 and two
inverters, where the change needs two NAND2, three NOR2 and three
inverters, so its AOI22 and OAI22 and its XOR2 take the remaining roles.
The XOR2 is an inverter with its B input left on the tie-high net, and the
OAI22 a NAND2 with its inputs paired. Distances are Manhattan, between
the cells' origins in release 1.1's final DEF:

.. list-table:: Gates of the change (cluster 8, at 73.5 to 76.3 um x 88.3 um)
   :header-rows: 1

   * - gate
     - spare
     - inputs
     - output to
     - farthest pin (um)
   * - NOT ID word
     - ``spare_c08_inv_0`` (INVx2)
     - ``u_regs._0375_`` (AND3 ``u_regs._0817_``, 11.2)
     - ``spare_c08_nand2_0``
     - 11.2
   * - ID bit 0 clear
     - ``spare_c08_nand2_0`` (NAND2x2)
     - ``net3947`` (``rebuffer3947``, 11.0), ``r12_id_word_n``
     - ``u_regs._0971_`` B (8.9)
     - 11.0
   * - ID bit 1, NOR
     - ``spare_c08_nor2_0`` (NOR2x2)
     - ``u_regs._0413_`` (``u_regs._0855_``, 9.7), ``u_regs._0375_`` (13.3)
     - ``spare_c08_inv_1``
     - 13.3
   * - ID bit 1, OR
     - ``spare_c08_inv_1`` (INVx2)
     - ``r12_rdata1_other_n``
     - ``u_regs._0968_`` C (9.6)
     - 9.6
   * - ERRORS bits 0 and 1
     - ``spare_c08_nand2_1`` (NAND2x2)
     - ``u_regs._0037_`` (``errors[0]``, 25.3), ``u_regs._0038_`` (``errors[1]``, 22.6)
     - ``spare_c08_aoi22_0``
     - 25.3
   * - STATUS word known
     - ``spare_c08_nor2_1`` (NOR2x2)
     - ``u_regs._0389_`` (``u_regs._0831_``, 10.7), ``u_regs._0411_`` (``u_regs._0853_``, 8.8)
     - ``spare_c08_aoi22_0``
     - 10.7
   * - NOT ERROR read
     - ``spare_c08_aoi22_0`` (AOI22x1)
     - ``r12_errors_low``, ``r12_status_word`` (twice), ``u_regs._0185_`` (``u_regs._0627_``, 15.8)
     - ``spare_c08_oai22_0``
     - 15.8
   * - NOT bit 4 term
     - ``spare_c08_xor2_0`` (XOR2x2, B on ``spare_c08_hi``)
     - ``u_regs._0530_`` (``u_regs._0972_``, 7.6)
     - ``spare_c08_oai22_0``
     - 7.6
   * - bit 4 value
     - ``spare_c08_oai22_0`` (OAI22x1, paired)
     - ``r12_rdata4_other_n``, ``r12_error_read_n``
     - ``u_regs._0973_`` A2 and A3 (6.0)
     - 6.0

Every distance is within the reach, the longest being the 25.3 um to the
``errors[0]`` flop. Pins that are only reconnected: ``u_regs._0971_`` B,
``u_regs._0968_`` C, ``u_regs._0973_`` A2 and A3, and in the TAP
``dr_shift[28]`` D and ``dr_shift[29]`` D, ``u_tap._289_`` A1 and B1 and
``u_tap._263_`` A1 and B1 (all within 3 um of each other). Nine spares
are used, all of cluster 8; its two buffers, XNOR2 and flop remain, as do
the other 50 clusters.

The change touches 25 nets: nine new ones, the eleven whose pins are added
or moved in the register slave (including the two tie nets of cluster 8),
and five in the TAP. These are the only nets routed again, and the
sign-off configuration of release 1.2 lists them as the only nets whose
wires may differ from release 1.1's, with the goal of at most 25 rerouted
nets. The router moves neighbouring wires and clock trunks to make way for
new ones, so the changed nets are routed in a separate session in which
every other net is special with its wires as special wires, and their new
wiring is spliced into the edited database.
