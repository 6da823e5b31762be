Towanda-LMC test protocol
=========================

Towanda-LMC is tested by full scan in 16 chains and by a March C- BIST on
its nine SRAM macros. Both are reached through the IEEE 1149.1 TAP, which
selects scan mode and starts and reads BIST. Every flop is a scan flop
except the TAP's own flops, the asynchronous pair of each reset
synchronizer, the first stage of each two-flop synchronizer and, from
release 1.1 on, the 51 spare flops (``spare_cNN_dff_0``, ``DFFHQNx1``). A
spare flop is clocked from the core clock tree but its D is tied low and
its output drives nothing, so it holds 0 from its first clock edge on,
affects no pattern, and no chain passes through it; the chains have the
same 16 lengths with the spares in as without them. A metal-only fix that
puts a spare flop into the logic leaves that register out of scan. The
chain and BIST figures below come from the database of release 1.1
(commit ``981dfd9``), run ``release_1_1`` (``runs/release_1_1.rst``): its
chain view, ``make bist-table`` and ``make check-scan-shift`` in that run.
Release 1.2 (commit ``df25798``, run ``release_1_2``) changes metal only
and no flop: its chain view equals release 1.1's line for line below the
header, and on its final netlist BIST gives the same table and every chain
shifts (the own checks of that run).
Release 1.3 is built by the whole flow and gets chains of its own. Its
table replaces these at its release.

Releases
--------

Each all-layer revision has a new placement and therefore new chains, and
it reads a new version in IDCODE and in the ``ID`` register. The tester
reads IDCODE after ``tap_trst_n`` and loads the chain view of the release
that the version field names. A chain view of the wrong release
miscompares on every chain. The checksum is the SHA-256 of the chain view
(``towanda_lmc_chains.txt``, written by ``make views``) in the release's
own run.

.. list-table::
   :header-rows: 1

   * - release
     - version (IDCODE)
     - ``ID``
     - commit
     - chain view SHA-256
     - run
   * - 1.3
     - 3 (0x37A4_C001)
     - 0x544C_4D03
     - at release
     - at release
     - at release
   * - 1.2
     - 2 (0x27A4_C001)
     - 0x544C_4D02
     - ``df25798``
     - ``21c4e72dd90b1fddb8086eff3b2b40fd7eabe7731fc2ce25bc8cc6028549d950``
     - ``release_1_2``
   * - 1.1
     - 1 (0x17A4_C001)
     - 0x544C_4D01
     - ``981dfd9``
     - ``54de9fe0a65260bce17268c3559e2b70fad190cbe088db33c20c9ea3db6772a5``
     - ``release_1_1``

Release 1.2 is a metal-only change of release 1.1 and moves no flop, so its
chain view equals release 1.1's below the header line. Release 1.0.1
(``6cf23e1``, run ``release_1_0_1``, chain view SHA-256
``74decbe9d1177e84a5a4863376056fc89d1549642548f73c0747dad5bf124b32``)
also reads version 1 but has other link inverters and one lockup latch in
another place, so the version field cannot tell it from release 1.1. A
version 1 die is tested with release 1.1's view only when it is known to
come from release 1.1.

Test access port
----------------

The instruction register is 4 bits long and Capture-IR loads 0101. The
instruction and data registers shift least significant bit first. TDI and TMS are sampled on the
rising edge of ``tap_tck`` and TDO changes on the falling edge, and the
tester samples TDO on the rising edge. TCK runs at 50 MHz (20 ns), and the
constraints give ``tap_tms``, ``tap_tdi`` and ``tap_tdo`` 8 ns of
that period outside the block.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - Capture-DR
     - Update-DR
   * - IDCODE
     - 0001
     - 32 bits
     - 0x37A4_C001 (release 1.3), 0x27A4_C001 (release 1.2), 0x17A4_C001 (release 1.1)
     -
   * - BIST_START
     - 0010
     - 1 bit
     - the BIST request
     - sets the BIST request to the shifted bit
   * - BIST_STATUS
     - 0011
     - 10 bits
     - done and the nine fail flags
     -
   * - SCAN_MODE
     - 0100
     - 1 bit (bypass)
     - 0
     - 
   * - BYPASS
     - 1111 and every unlisted code
     - 1 bit
     - 0
     -

IDCODE holds the version (bits 31 to 28), part number 0x7A4C and
manufacturer 0, which chip integration sets. The tester reads IDCODE first
and picks the chain view by the version field (see "Releases" below).
``tap_trst_n`` low, or five TCK cycles with TMS high,
puts the TAP in Test-Logic-Reset, selects IDCODE and clears both the BIST
request and scan mode. The TAP's flops are cleared by ``tap_trst_n``
directly, so the reset acts with TCK stopped.

The sequence below loads an instruction from reset. An IR scan cannot
start in Test-Logic-Reset, where the first two TMS ones keep the TAP, and
the sequence therefore moves it to Run-Test/Idle first.

.. list-table::
   :header-rows: 1

   * - TCK edge
     - TMS
     - TDI
     - state after the edge
     - TDO sampled
   * - before the first
     -
     -
     - Test-Logic-Reset (``tap_trst_n`` pulsed low, TCK still)
     -
   * - 1
     - 0
     -
     - Run-Test/Idle
     -
   * - 2, 3
     - 1, 1
     -
     - Select-DR-Scan, Select-IR-Scan
     -
   * - 4, 5
     - 0, 0
     -
     - Capture-IR, Shift-IR
     -
   * - 6 to 9
     - 0, 0, 0, 1
     - code bits 0 to 3
     - Shift-IR, then Exit1-IR after edge 9
     - 1, 0, 1, 0 (the captured 0101)
   * - 10
     - 1
     -
     - Update-IR
     -
   * - 11
     - 0
     -
     - Run-Test/Idle, new instruction current
     -

A data register scan from Run-Test/Idle takes TMS 1, 0, 0 to reach
Shift-DR, then one edge for each bit with TMS 1 on the last, then TMS 1 for
Update-DR and TMS 0 back to Run-Test/Idle. A DR scan right after reset
reads IDCODE.

Scan mode
---------

Scan mode is on from edge 11 of an IR scan that loads SCAN_MODE (0100),
and stays on while that instruction is current. The tester then stops TCK
low in Run-Test/Idle and keeps ``tap_trst_n`` high. Scan mode opens every
clock gate of the core (the test enable of each ``lmc_clock_gate`` is scan
mode), the nine macro gates and the bank gates of release 1.3 included, and
every scan flop and macro then sees every pulse.

Clocks and ports
~~~~~~~~~~~~~~~~

``clk`` and ``s_axi_aclk`` are driven together at 100 MHz, in phase, in
both shift and capture. The ``scan_shift`` and ``scan_capture`` constraints
time them as a 10 ns clock and a generated clock of it divided by one, with
TCK defined at 20 ns and held still. ``scan_en`` is active high, with 1
shifting the chains and 0 capturing.

.. list-table:: One 10 ns scan cycle
   :header-rows: 1

   * - event
     - time after the rising edge
   * - ``clk`` and ``s_axi_aclk`` rise
     - 0 ns
   * - both fall
     - 5 ns
   * - ``scan_in`` and every other input may change
     - 1 to 4 ns
   * - ``scan_out`` and every other output are strobed
     - 6 ns up to the next rising edge

The constraints allow inputs to change from 0 to 4 ns after the edge and
outputs to take up to 6 ns. The flow repairs hold under both scan modes, so
an input that changes right at the edge is timed. In ``signoff_02`` the
worst hold of the two scan modes is +14.1 ps at FF with flow extraction
(``build/final/timing.rpt``) and +13.7 ps in sign-off. We still keep input
changes 1 ns clear of the edge, because a tester cannot place its edges to
within 14 ps. ``scan_en`` is held at 1 in ``scan_shift`` and left free in
``scan_capture``, where it is timed like every other input, from 0 to 4 ns
after the edge to every SE pin at the next rising edge. It therefore
changes in the same window as the other inputs, both before the capture
pulse and before the first shift edge that follows it.

A pattern runs as follows:

1. Set ``scan_en`` to 1.
2. Shift 1,042 cycles, the length of the longest chain. Chains 8 to 15 are
   one flop shorter and take one pad bit first, so that every chain is
   loaded on the same cycle.
3. Set ``scan_en`` to 0 and apply the primary inputs of the pattern.
4. Pulse ``clk`` and ``s_axi_aclk`` once, together.
5. Set ``scan_en`` to 1 and shift out the response while the next pattern
   is shifted in. ``scan_out`` shows the last flop of each chain before
   the first shift edge.

Resets in scan mode
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - in scan mode
   * - ``tap_trst_n``
     - must stay high, since a low level clears scan mode at once
   * - ``rst_n``
     - held high. The asynchronous pair of ``u_core_reset`` is bypassed,
       the port feeds ``u_core_reset.hold[0]`` and the core's reset comes
       from ``u_core_reset.hold[1]``. Both are scan flops, so a pattern
       sets the core reset by loading ``hold[1]``.
   * - ``s_axi_aresetn``
     - held high, and handled by ``u_axi_reset.hold[0]`` and ``hold[1]``
       in the same way for the register domain

Outside the chains
~~~~~~~~~~~~~~~~~~

- The TAP's flops and its ten status synchronizers are on TCK and keep
  their values while TCK is still.
- The asynchronous pairs of the two reset synchronizers are bypassed in
  scan mode.
- ``u_mbist.u_request_sync.meta`` is a plain flop on ``clk``. It samples
  the BIST request, which the TAP reset has cleared, and holds 0 after the
  first pulse.
- The nine SRAM macros are clocked by every shift and capture pulse
  through their open gates. Their
  enables, addresses and data come from scan flops through logic, and
  shifting and capture can write them. Their read data must be taken as
  unknown, and their contents are undefined after scan.

Scan mode ends with ``tap_trst_n`` low or five TCK cycles with TMS high.
The flops then hold pattern data, so both core and register resets are
applied before the block is used again.

Scan chains
-----------

The chains are cut from the placement along the strip and stitched from
each flop's QN to the next flop's SI. ASAP7's scan flop (``SDFH``) has only
a QN output, and the bit inverts at every flop. Repair has also put
inverters into some links. In ``release_1_1`` there are 136 of them, in
runs of two, four, six or eight within a link, and flop k of every chain
holds the ``scan_in`` bit true for odd k and inverted for even k. A lockup
latch (``DLL``), open while its clock is low, stands wherever a chain
passes between ``clk`` and ``s_axi_aclk`` flops or between the west and
east halves of the ``clk`` trunk. A latch adds no shift cycle. The table is
printed from the chain view by ``scripts/chain_table.py``.

.. list-table:: Chains of the final database, run ``release_1_1``
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - link inverters
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,042
     - 0
     - 0
     - true
   * - 1
     - 1,042
     - 1 (``scan_lockup_1_0`` on ``clk``, after flop 1,029)
     - 0
     - true
   * - 2
     - 1,042
     - 1 (``scan_lockup_2_0`` on ``s_axi_aclk``, after flop 115)
     - 12
     - true
   * - 3
     - 1,042
     - 0
     - 8
     - true
   * - 4
     - 1,042
     - 0
     - 12
     - true
   * - 5
     - 1,042
     - 0
     - 8
     - true
   * - 6
     - 1,042
     - 1 (``scan_lockup_6_0`` on ``clk``, after flop 497)
     - 4
     - true
   * - 7
     - 1,042
     - 0
     - 8
     - true
   * - 8
     - 1,041
     - 0
     - 4
     - inverted
   * - 9
     - 1,041
     - 0
     - 10
     - inverted
   * - 10
     - 1,041
     - 0
     - 14
     - inverted
   * - 11
     - 1,041
     - 0
     - 8
     - inverted
   * - 12
     - 1,041
     - 0
     - 4
     - inverted
   * - 13
     - 1,041
     - 0
     - 10
     - inverted
   * - 14
     - 1,041
     - 0
     - 20
     - inverted
   * - 15
     - 1,041
     - 0
     - 14
     - inverted

The chains hold 16,664 flops and 3 lockup latches in all. The chain order
view gives every element of every chain with the polarity of the bit that
it holds against the bit at ``scan_in``. A flop whose polarity matches its
chain's ``scan_out`` entry unloads true, and any other flop unloads
inverted. Flop k of a chain of n flops reaches ``scan_out`` after n - k
shift edges.

The view is ``build/views/towanda_lmc_chains.txt``, written by
``flow/chain_order.tcl`` as part of ``make views``. The script reads the
final database and follows the real connections from each ``scan_in``
through SI pins, link buffers, inverters and latches to ``scan_out``, and
it fails when a chain is broken, branches, ends at another chain's port, or
leaves a scan flop out. ``make chains-view-fails`` shows it refusing a copy
of the final DEF in which one flop's SI is moved onto ``scan_in[3]``. The
start of chain 1, its latch and its end, from ``release_1_1``:

.. code-block:: text

   chain 1 scan_in[1] to scan_out[1]: length 1042, lockup latches 1, link inverters 0, scan_out true
          port     scan_in[1]                                                                      true
        1 flop     u_ingest.fifo_mem\[7\]\[63\]$_DFFE_PP_                   SDFHx1_ASAP7_75t_R     true
        2 flop     u_ingest.fifo_mem\[5\]\[63\]$_DFFE_PP_                   SDFHx1_ASAP7_75t_R     inverted
   ...
     1029 flop     u_regs.u_core.errors_clear_seen$_DFF_P_                  SDFHx1_ASAP7_75t_R     true
          latch    scan_lockup_1_0                                          DLLx1_ASAP7_75t_R      inverted on clk
     1030 flop     u_regs.errors_clear_mask\[2\]$_DFFE_PP_                  SDFHx1_ASAP7_75t_R     inverted
     1031 flop     u_regs.errors_clear_toggle$_DFFE_PP_                     SDFHx1_ASAP7_75t_R     true
   ...
     1042 flop     u_regs.aw_addr\[9\]$_DFFE_PP_                            SDFHx1_ASAP7_75t_R     inverted
          port     scan_out[1]                                                                     true

The chain order changes with every layout run, so patterns are generated
from the view of the database that is taped out.

The shift of every chain was also simulated on a netlist written from the
final DEF of ``release_1_1`` (``make check-scan-shift``). Each chain
returned its ``scan_in`` stream at ``scan_out`` after 1,042 shifts (chains
0 to 7) or 1,041 shifts and inverted (chains 8 to 15), as in the table
above.

BIST
----

BIST runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0) on
all nine macros in parallel from one sequencer. Each macro's collar
compares every bit of each read against the expected all-zero or all-one
word and keeps its own fail flag. BIST runs under the ``mbist``
constraints, with ``clk`` at 1.0 GHz and ``s_axi_aclk`` at 500 MHz,
``rst_n`` high, scan mode off and TCK running for the status read.

To start BIST:

1. Load BIST_START (0010) and scan a 1 into its data register. Update-DR
   raises the BIST request.
2. The core sees the rising edge through a synchronizer and drops
   ``q_link_up``. It codes the beats that arrived while the link was up,
   with ``DRAIN`` ignored, and drops what is left of a superblock that the
   quantizer cut. It waits at least 8 cycles and until the ingest, the
   level plane, both passes and the output buffer are empty. The coder
   must keep ``ac_ready`` high until then, and every superblock that the
   quantizer finished reaches it whole, with ``ac_last``.
3. The sequencer runs for 2,624 ``clk`` cycles, which are ten operations
   on each of 256 addresses and 64 idle cycles that let the last compares
   reach the flags. ``ac_link_up`` is low meanwhile.

A request that is cleared before the start is taken is dropped. The core
still empties as in step 2, then holds ``ac_link_up`` low for one cycle
and raises ``q_link_up`` 16 cycles later without running BIST. Another run
needs the request scanned to 0 and then to 1. A TAP reset clears the
request but lets a run in progress finish, and a core reset stops BIST and
clears done and the flags. The macros' contents are undefined after a run.

To read the result, load BIST_STATUS (0011) and scan 10 bits. The status
reaches the TAP through two TCK synchronizer stages and is about two TCK
periods old when captured. The sequencer holds the flags steady for more
than two TCK periods before it raises done, and a capture with done set
therefore carries the final flags.

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - done, held until the next start
   * - 1 to 6
     - fail flags of the level plane macros: third 0 even and odd, third 1 even and odd, third 2 even and odd
   * - 7
     - fail flag of the line buffer macro
   * - 8, 9
     - fail flags of the output buffer macros, bank 0 and bank 1

A passing run reads 0x001. A failing macro sets its own flag next to done,
and the flag says only that some read of that macro missed. No address or
bit is kept. The tester polls BIST_STATUS until done is set. With the core
idle at the request, it can instead wait 3,000 ``clk`` cycles and read
once.

In ``release_1_1`` the final netlist ran BIST once clean and once with a
stuck read bit planted in each macro (``make bist-table``). Done was not
yet set at the capture 2,640 cycles after the request and was set at the
one 2,940 cycles after it, in every run. Each planted fault set its own
macro's flag and no other.

.. list-table:: BIST on the final netlist, run ``release_1_1``
   :header-rows: 1

   * - planted fault
     - BIST_STATUS read
   * - none
     - 0x001
   * - macro 0, level plane third 0 even, bit 5 stuck at 1
     - 0x003
   * - macro 1, third 0 odd, bit 122 stuck at 0
     - 0x005
   * - macro 2, third 1 even, bit 64 stuck at 1
     - 0x009
   * - macro 3, third 1 odd, bit 0 stuck at 0
     - 0x011
   * - macro 4, third 2 even, bit 127 stuck at 1
     - 0x021
   * - macro 5, third 2 odd, bit 90 stuck at 0
     - 0x041
   * - macro 6, line buffer, bit 63 stuck at 1
     - 0x081
   * - macro 7, output buffer bank 0, bit 17 stuck at 0
     - 0x101
   * - macro 8, output buffer bank 1, bit 37 stuck at 1
     - 0x201
