scan_01: chains stitched after global placement
===============================================

This is the first placement with stitched chains, on the current synthesis
netlist (16,664 scan flops, 72 plain flops kept out). The placement stage
stitches right after global placement, so repair and detailed placement see
the chains, and ``make place`` writes a stitched
``build/place/towanda_lmc.def``.

How the chains are cut
----------------------

- The scan flops are sorted by x and cut into 16 consecutive slices of the
  strip. The first chains take one flop more than the rest.
- Inside a slice the flops of each clock branch are walked together, in
  bands 3 um wide from west to east, going north and south in turn.
- Each link runs from QN to SI, so the data inverts at every flop. A chain
  of odd length comes out inverted.
- ``scan_in[i]`` feeds the first flop of chain i. The RTL drives
  ``scan_out[i]`` from a tie cell through a buffer. That buffer is moved to
  the chain's last flop and fed from its QN.
- ``build/scan/chains.txt`` lists every chain in order, with ``~`` before a
  flop and ``+`` before a lockup latch.

A lockup latch (``DLLx1``, open while its clock is low) goes wherever a chain
passes between flops of different clock branches. The clock of a flop is
traced back through buffers and clock gates to its port. The branches are:

- ``s_axi_aclk``
- ``clk`` west of the middle of the core (250.6 um)
- ``clk`` east of it

The middle of the core, and not the clock pin (243.3 um), is the split
because the clock tree stage roots the core trunk there and assigns each sink
to a tap by its x. The latch takes the clock net of the flop before it and is
placed on that flop, so it joins the same branch of the tree.

Flops near the middle move across it
------------------------------------

In the first stitched run, on an earlier netlist, legalization and
placement improvement moved 25 flops of the middle chain across the middle
of the core. That left 39 links of that chain, and 2 of its neighbour, between
the two halves without a latch, although the chains had been cut correctly
from the global placement.

We added a second pass after detailed placement. It checks every link by the
final x, walks any chain with a fault again from the final positions,
places its latches anew and moves the buffers at its two ends to its new
first and last flops. A detailed placement legalizes them, and the stage then
stops if any link is still between two branches without a latch, or a latch
has left its own flop's branch. With the second pass left out, the stage
stops on this netlist with:

.. code-block:: text

   chain 6 has 18 links between clock branches without a lockup latch

With it:

.. code-block:: text

   SCAN 16664 flops in 16 chains of 1041 to 1042
   SCAN chain 6 stitched again: 18 links crossed a branch without a latch
   SCAN chain  1: 1042 flops, 1 lockup latches, x 36.8 to 61.9 um, links 1548 um
   SCAN chain  2: 1042 flops, 1 lockup latches, x 64.6 to 140.3 um, links 2752 um
   SCAN chain  6: 1042 flops, 1 lockup latches, x 241.2 to 256.8 um, links 1549 um
   SCAN 3 lockup latches, 27467 um of links
   PASS 16664 scan flops, 72 plain flops kept out, every SE from scan_en
   PASS 16 chains of 1041 to 1042 flops

Result
------

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - lockup latches
     - output
   * - 0 to 7
     - 1,042
     - 1 each in chains 1 and 2 (``clk`` and ``s_axi_aclk``), 1 in chain 6 (the middle of the core)
     - as shifted in
   * - 8 to 15
     - 1,041
     - none
     - inverted

No chain holds a falling-edge flop or ends on a synchronizer's first stage,
since those are not scan flops. The scan enable tree is built by the repair
step: 964 buffers and inverters in 18 levels, fanout at most 46, with no slew
or capacitance violation. Its slowest branch takes 1.80 ns from the port,
which no mode times, because every mode holds ``scan_en`` by case analysis.

Timing
------

Each pair of runs starts from the same power grid database. Slow corner,
placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - before stitching
     - stitched
   * - func setup WNS (ps)
     - 90.5
     - 76.5
   * - func setup TNS (ps)
     - 0.0
     - 0.0
   * - func hold WNS (ps)
     - -6.3
     - -6.3
   * - scan_shift setup WNS (ps)
     - 1831.8
     - 1828.3
   * - scan_shift hold WNS (ps)
     - -6.1
     - -6.1
   * - design area (um2)
     - 24,940
     - 24,937

The setup loss is not caused by the chains. The same pair of runs on the two
earlier netlists gave 65.5 ps before and 44.8 ps after, then 39.6 ps before
and 63.5 ps after. Repair picks different paths once the netlist differs,
which moves WNS by about 20 ps either way. The worst func path that touches
a chain is an idle scan input, bounded at 500 ps outside the scan modes:

.. code-block:: text

    76.5  u_packer.group_count[0]$_DFFE_PP_/QN                u_packer.sb_entries[14]$_DFFE_PP_/D
    81.0  scan_in[15]                                         u_packer.row[179]$_DFFE_PP_/SI

The scan_shift setup WNS is the TAP output, and the hold WNS in both modes
is the quantizer inputs (``q_data`` to ``u_ingest.pin_data``), neither of
which involves the chains. SI hold with ideal clocks is at least 25.2 ps.
The SI checks stay timed in func mode with ``scan_en`` held at 0, so the hold
repair of the func mode also covers the shift links.

Shift simulation
----------------

The scan shift testbench on the stitched DEF passes 14 chains and fails
chains 1 and 2. These are the chains with register flops. The register bank
is behind a clock gate that only scan mode opens. The testbench's IR scan
starts from Test-Logic-Reset, where its first two TMS ones keep the TAP, so
SCAN_MODE is never loaded and that gate stays shut. With one TMS zero step
added ahead of the IR scan, in a copy of the testbench, every chain shifts:

.. code-block:: text

   chain 7: 1042 flops
   chain 8: 1041 flops, inverted
   PASS every chain shifts, 1041 to 1042 flops

The lengths and inversions match ``chains.txt``. Note that the testbench
passes a chain without scan mode whenever no gated flop is on it, so it
did not show scan mode working until then.

The early sign-off run on the stitched DEF passed every check that it
runs (lock, placement, exceptions, constrained and sdc, 40 of 40 items), with
the idle scan ports bounded by ``set_max_delay`` outside the scan modes.

Not checked
-----------

- Hold after the clock tree. The trunk has eight taps, and 241 links cross
  a tap boundary inside one half without a latch (130 of them in chain 12,
  where a band runs along a boundary). Their hold rests on the skew between
  taps and on hold repair.
- Routing of the chain links and of the scan port wires.
