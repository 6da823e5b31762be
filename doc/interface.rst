Towanda-LMC interface
=====================

Towanda-LMC takes quantized transform levels from the quantizer, forms the
context-coded symbol entries of AV1 coefficient coding and sends them to the
arithmetic coder. This note gives everything that can be seen at its ports
and registers. The coding rules that turn levels into entries are in the
design plan, section "Coding rules".

Ports
-----

All data ports are sampled and driven on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``q_valid``
     - in
     - 1
     - ``clk``
     - a beat is on ``q_header`` and ``q_data``
   * - ``q_header``
     - in
     - 1
     - ``clk``
     - the beat is a block header
   * - ``q_data``
     - in
     - 128
     - ``clk``
     - header fields or eight levels
   * - ``q_credit``
     - out
     - 1
     - ``clk``
     - one credit returned to the quantizer
   * - ``q_link_up``
     - out
     - 1
     - ``clk``
     - the quantizer link is up
   * - ``ac_valid``
     - out
     - 1
     - ``clk``
     - a beat is on ``ac_data``
   * - ``ac_ready``
     - in
     - 1
     - ``clk``
     - the coder takes the beat
   * - ``ac_data``
     - out
     - 256
     - ``clk``
     - sixteen 16-bit entries, entry 0 in bits 15:0 and first in order
   * - ``ac_last``
     - out
     - 1
     - ``clk``
     - last beat of a superblock
   * - ``ac_link_up``
     - out
     - 1
     - ``clk``
     - the coder link carries a live tile
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by 2, rising edges aligned
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - register reset, active low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``s_axi_aclk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb``, no ``prot``
   * - ``tap_tck``
     - in
     - 1
     -
     - test clock, 50 MHz, asynchronous
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tap_tck``
     - sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck``
     - changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, low until the chains are stitched

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Quantizer link
--------------

The quantizer sends a beat when ``q_valid`` is high. It may send only while
it holds a credit, and each beat uses one. The block returns one credit in
each cycle in which ``q_credit`` is high.

``q_link_up`` is low while the core is in reset, from a BIST request until
the run ends or the request is dropped (see "Test access port"), and for
16 cycles after either ends. While it is low
the quantizer clears its credit count, drops any block it has partly sent,
and sends nothing. The block discards any beat that arrives while the link
is down and sets ``ERRORS.LINK``. After ``q_link_up`` rises, the block
returns one credit a cycle (none while ``CTRL.DRAIN`` is 1) until the
quantizer holds 16, which is the depth of the input FIFO, and then one credit for every beat that leaves the FIFO.
The first beat after the link comes up is a header, and it starts a tile.

A beat with ``q_header`` high is a block header. Each header is followed by
exactly ceil(eob / 8) level beats, none for a skip header or an eob of 0.
Level beat k of a block carries the levels of scan positions 8k to 8k + 7,
position 8k + j in ``q_data[16j+15:16j]``, as 16-bit two's complement
numbers. Levels at or beyond eob are zero.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - values
   * - 4:0
     - transform size
     - AV1 ``TX_4X4`` (0) to ``TX_64X16`` (18)
   * - 6:5
     - transform class
     - 0 two-dimensional, 1 horizontal, 2 vertical
   * - 8:7
     - plane
     - 0 Y, 1 U, 2 V
   * - 19:9
     - eob
     - 0 to the coded size (at most 1,024)
   * - 24:20
     - plane block size
     - AV1 ``BLOCK_4X4`` (0) to ``BLOCK_64X16`` (21), of the coding block in this plane
   * - 34:25
     - column
     - left edge in 4-sample units of the plane within the tile, 0 to 1,023 (luma) or 511 (chroma)
   * - 38:35
     - row
     - top edge in 4-sample units of the plane within the superblock, 0 to 15 (luma) or 7 (chroma)
   * - 39
     - last of area
     - the last block of an area
   * - 40
     - last of superblock
     - the last block of a superblock
   * - 41
     - top row
     - the superblock lies in the tile's top superblock row
   * - 42
     - skip
     - a skipped coding block in this plane: no levels and no entries
   * - 127:43
     - reserved
     - zero

Blocks arrive in AV1 coding order and are coded in arrival order. An area
is a run of whole blocks that ends at a header with the last-of-area flag.
The quantizer sets that flag at the latest on the 16th block of the area,
skip headers and blocks with an eob of 0 included, and on the block that
brings the area's level beats to 512. Every block of a superblock belongs
to one area or to several whole areas, so the last-of-superblock flag is
only set together with last-of-area. A skipped coding block is sent as one
skip header for each of its planes. Its transform size, class and eob
fields are ignored and set no error. Its width and height come from the
plane block size. A block may not
cross the right or bottom edge of the frame.

A header whose fields are out of range is coded with the nearest legal
value, and ``ERRORS.HEADER`` is set: transform sizes above 18 as ``TX_4X4``,
class 3 or a one-dimensional class on a transform wider or taller than 16 as
two-dimensional, plane 3 as plane 2, a plane block size above 21 as
``BLOCK_4X4``, and an eob above the coded size as the coded size. The block
still takes the ceil(eob / 8) level beats of the eob that was sent, and
levels beyond the coded size are dropped.

Coder link
----------

A beat moves when ``ac_valid`` and ``ac_ready`` are both high. ``ac_data``
and ``ac_last`` hold while ``ac_valid`` is high and ``ac_ready`` is low.
``ac_ready`` may be low for any number of cycles, and the block reads no
level word while the entries that it can give have no room.

Entries go out in bitstream order, sixteen to a beat with no gaps. A
superblock's entries end on a whole beat: the rest of its last beat is pad
entries, and ``ac_last`` is high on that beat. Pad entries appear nowhere
else. A superblock that gives no entry at all, because every block in it is
skipped, is sent as one beat of sixteen pads with ``ac_last`` high. A beat
that is filled exactly at the end of an area inside a superblock leaves
only when the superblock's next entry or its end reaches the packer, since
it carries ``ac_last`` if every later block is skipped. This holds while
``DRAIN`` holds at that boundary too.

``ac_link_up`` is low while the core is in reset, while BIST owns the
macros, and for one cycle when a BIST request is dropped (see "Test access
port"). When it falls, the coder discards the superblock and the tile that
it has not finished.

Outside a core reset, ``ac_link_up`` falls only after every beat before it
has been taken. Every superblock whose last beat reached the block while
``q_link_up`` was high has then been sent whole, ending with ``ac_last``.
A superblock that the quantizer cut ends after some whole beat of its
entries, without ``ac_last``.

Symbol entries
--------------

An entry is 16 bits. Bit 15 set marks an Exp-Golomb remainder. Otherwise
bits 14:12 give the kind and bits 11:0 its fields. Unused bits are zero.

.. list-table::
   :header-rows: 1

   * - kind
     - code
     - fields
   * - pad
     - ``0x0000``
     - none
   * - block header
     - 1
     - 11 all-zero symbol, 10:7 its context (0 to 12), 6:4 transform size context (0 to 4), 3 plane type (1 chroma), 2:1 transform class
   * - end of block, first
     - 2, bit 11 = 0
     - 10:7 eob position class ``eobPt`` (1 to 11), 6:4 eob size class ``eobMultisize`` (0 to 6), 3 its context (0 two-dimensional, 1 otherwise)
   * - end of block, second
     - 2, bit 11 = 1
     - 10 ``eob_extra`` symbol, 7:0 the ``eobPt`` - 3 literal eob bits, right-aligned, the most significant coded first
   * - base at end of block
     - 3
     - 11:10 context (0 to 3), 9:8 value (level - 1, 0 to 2)
   * - base
     - 4
     - 11:6 context (0 to 41), 5:4 value (min(level, 3))
   * - base range
     - 5
     - 11:7 context (0 to 20), 6:3 value (min(level - 3, 12)), coded as up to four symbols
   * - DC sign
     - 6
     - 11:10 context (0 to 2), 9 sign (1 negative)
   * - sign group
     - 7
     - 11:9 count - 1 (0 to 7), 7:0 sign bits (1 negative), bit 0 coded first
   * - Golomb remainder
     - bit 15 = 1
     - 14:0 level - 14 (1 to 32,754), coded as an Exp-Golomb number

Here level is the magnitude of the quantized level. The second end-of-block
entry is sent only when ``eobPt`` is 3 or more.

Registers
---------

The registers sit on the AXI4-Lite slave in the ``s_axi_aclk`` domain. The
slave takes one read and one write at a time. Write address and write data
may come in either order. A mapped address answers OKAY (0) and any other
address SLVERR (2), with read data 0 and no effect. Reserved bits read as 0.
While ``s_axi_aresetn`` is low, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x544C_4D03 (release 1.3), 0x544C_4D02 (release 1.2), 0x544C_4D01 (release 1.1)
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``DRAIN``: return no credit from the next area boundary on
   * - 0x008
     - ``SCRATCH``
     - RW
     - 0
     - 31:0 free for software
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - 0 link up, 1 BIST pending, 2 BIST running, 3 core idle: the input FIFO, the level plane, both passes and the output buffer are empty, 4 ``ERROR``: an ``ERRORS`` bit is set (from release 1.2 on, reads 0 in release 1.1)
   * - 0x010
     - ``ERRORS``
     - RW1C
     - 0
     - 0 ``HEADER``: a header field was out of range, 1 ``LINK``: a beat came while the link was down, 2 ``CREDIT``: a beat came with the FIFO full
   * - 0x014
     - ``SB_COUNT``
     - RO
     - 0
     - 15:0 entries of the last finished superblock, pads excluded, 31:16 finished superblocks modulo 65,536
   * - 0x018
     - ``LAT_MAX``
     - RO, cleared by a read
     - 0
     - 3:0 the longest read-to-buffer latency, in cycles, since the last read
   * - 0x01C
     - ``BLOCKS``
     - RO
     - 0
     - 31:0 blocks coded, skip headers included, modulo 2^32

``CTRL`` and ``SCRATCH`` are reset by ``s_axi_aresetn``. ``ERRORS``,
``SB_COUNT``, ``LAT_MAX`` and ``BLOCKS`` are kept in the core and reset by
``rst_n``. ``CTRL.DRAIN`` acts at area boundaries: while it is 1 the
ingest opens no new area and returns no credit once the open area's last
beat has left the input FIFO, though it still takes the beats of credits
already returned. The
beats wait in the input FIFO until ``DRAIN`` is cleared or a BIST request
takes the link down. A superblock is finished when the beat with
``ac_last`` is taken by the coder, and ``SB_COUNT`` changes within two
cycles after that.

Where requests meet:

- A read and a write accepted in the same cycle: the read returns the value
  from before the write.
- A write of 1 to an ``ERRORS`` bit that is accepted, or acts, in the cycle
  in which the core sets it: the bit stays set.
- A read of ``LAT_MAX`` in the cycle in which the core records a latency:
  the read returns the old value, and the register keeps the new latency.
- A register reset alone returns ``CTRL`` and ``SCRATCH`` to 0 and ends any
  transfer in progress without a response. The core goes on coding, and
  takes ``DRAIN`` = 0 at its next area boundary.

Latency is counted from the cycle in which the level plane is read to the
cycle in which the last entry of that word is in the output buffer's staging
registers.

Error flag
~~~~~~~~~~

From release 1.2 on, ``STATUS.ERROR`` is the OR of the three ``ERRORS`` bits,
taken from the same flops with no register of its own. A ``STATUS`` read and
an ``ERRORS`` read accepted at the same ``s_axi_aclk`` edge therefore always
agree.

- An error is in ``ERRORS`` two ``clk`` cycles after the block samples the
  beat that caused it. ``ERROR`` rises in the same cycle, and reads of
  either register return the error from the same ``s_axi_aclk`` edge on.
- A write that clears the last set bit acts one ``clk`` cycle after it is
  accepted. A read accepted together with that write still returns
  ``ERROR`` set, and every read accepted at a later ``s_axi_aclk`` edge
  returns 0. A read issued after the write response therefore sees the flag
  clear.
- A clear of one bit in the cycle in which the core sets another leaves the
  other bit set, and ``ERROR`` stays 1 in every cycle.
- ``rst_n`` alone clears ``ERRORS`` and ``ERROR`` at the third ``clk`` edge
  after it falls, and both read 0 after the release until the next error.
  ``s_axi_aresetn`` alone and ``tap_trst_n`` alone leave both as they were,
  and the first read after either release returns them unchanged.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, except
that a new instruction, scan mode and the BIST request take effect at the
rising edge of TCK that leaves Update-IR or Update-DR. Capture-IR
loads 0101. ``tap_trst_n`` low, or five TCK cycles with TMS high, selects
IDCODE and clears the BIST request and scan mode. The TAP's flops are
cleared by ``tap_trst_n`` directly, so its reset acts with TCK stopped.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits: version 3 in release 1.3 (0x37A4_C001), 2 in release 1.2 (0x27A4_C001) and 1 in release 1.1 (0x17A4_C001), part number 0x7A4C, manufacturer 0, bit 0 set
   * - BIST_START
     - 0010
     - 1 bit: Update-DR sets the BIST request to the shifted bit, Capture-DR loads the request
   * - BIST_STATUS
     - 0011
     - 10 bits, captured: 0 done, 1 to 9 fail flags of macros 0 to 8
   * - SCAN_MODE
     - 0100
     - 1-bit bypass register; scan mode is on while this instruction is current
   * - BYPASS
     - 1111
     - 1-bit bypass register; every code not listed also selects it

The macros are numbered 0 to 5 for the level plane (third 0 even and odd
words, third 1, third 2), 6 for the line buffer and 7 and 8 for the output
buffer.

The BIST request is a level. The core starts BIST on its rising edge, seen
through a synchronizer. The edge takes ``q_link_up`` low, and it stays low
until the core has emptied. Beats that arrived while the link was up are
coded as usual, except that ``DRAIN`` is ignored, so that nothing the
quantizer finished is lost. An area that is still open once the input
FIFO has run dry belongs to a superblock that the quantizer cut. That
area is dropped, with any block partly sent, and so are the cut
superblock's entries still in the packer: those that fill no whole beat,
or a beat that they fill exactly, which waits for the superblock's end.

The core takes the start when the ingest, all three thirds, both passes
and the output buffer are empty, at least 8 cycles after the edge. The
coder must keep ``ac_ready`` high until then, and the wait is bounded by
the time needed to code three areas and the 16 beats of the input FIFO.
BIST runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0)
on all nine macros in parallel, in about 2,600 cycles. Done and the fail
flags hold until the next start, and a core reset clears them. A BIST run
leaves the level plane, line buffer and output buffer contents undefined,
so the next tile starts with the top-row flag.

A request that is cleared before the start is taken is dropped, but the
core still empties as above. It then holds ``ac_link_up`` low for one
cycle and raises ``q_link_up`` 16 cycles later, as after a BIST run. The
coder thus learns that the tile was cut before the quantizer starts its
next one.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect alone
   * - ``rst_n``
     - ``q_credit``, ``q_link_up``, ``ac_valid`` and ``ac_link_up`` fall at the assertion. All accepted levels, contexts and entries are dropped, the counters clear and BIST stops. The registers keep their values, and an access during the core reset completes normally.
   * - ``s_axi_aresetn``
     - ``CTRL`` and ``SCRATCH`` return to 0, and transfers in progress end. The core goes on coding.
   * - ``tap_trst_n``
     - IDCODE is selected and the BIST request and scan mode clear. A BIST run in progress completes, and the core and registers go on.

A reset low for any time, with its clock running, has the full effect
given in the table. Each reset is released through its own synchronizer,
and the first access
may come in the first cycle after the release has taken effect: the first
cycle in which ``q_link_up`` is high for the quantizer, the first cycle in
which ``s_axi_awready`` or ``s_axi_arready`` is high for the registers, and
the first TCK edge for the TAP.
