signoff_01: first full sign-off of the frozen RTL
=================================================

``make signoff`` on the database of ``route_03`` (six lanes, setup +77.3 ps
and hold +14.0 ps in the flow's own extraction), all four modes, three
corners each, on four cores.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or first item
   * - lock, design, size, bench, coverage
     - pass
     - bench 3.723 positions a cycle, latency 8; coverage 98.4% lines, 95.7% branches
   * - structure
     - fail
     - one repair buffer with no input (``load_slew8194.A``), fixed in the flow since
   * - crossings, equiv, rtl
     - pass
     - 12 crossings matched; netlist equal to the synthesized one and to the RTL
   * - placement, macros, grid
     - pass
     - 4, 11 and 7 items
   * - gatesim
     - pass
     - 22 of 22: every run on the synthesized and the final netlist
   * - power, ir
     - pass
     - workload activity on the final netlist, drop within 2.4% at the 81 bump points of each net
   * - lvs, drc
     - pass
     - 7 and 3 items
   * - parasitics, corners
     - pass
     - 3 and 17 items
   * - slack
     - fail
     - 78 of 84: setup +171 ps (func, mbist, SS); hold +13.3 ps (FF); hold in scan_shift and scan_capture -55 ps (SS), -32 ps (FF)
   * - electrical
     - fail
     - 24 of 25: 38 ports without a buffer
   * - clocks, sdc, constrained, exceptions
     - pass
     - 44, 40, 33 and 3 items
   * - antenna
     - n/a
     - the kit has no antenna rules

The routing check then passed (6 of 6, no router marker, no open or
short), goals passed (3.723 positions a cycle, latency 8), and the run
wrote its 17 figures to ``runs/signoff.csv``. Mutants failed only on a
pending row for them that was still listed when the run started, which has
since been removed (27 of 30 and 17 of 20 are caught). The verdict line:

.. code-block:: text

   SIGNOFF FAIL towanda_lmc (not signed off): 24 passed; failed: mutants, structure, slack, electrical

The run took 123 minutes on four cores, most of it in the timing audits of
each mode and in the routing checker. Our own checks on the final database
then passed the reset check, BIST on the final netlist (all nine macros),
the SLVT share (2.7%), utilization (51.2%) and the scan shift through all
16 chains. The chain-length step failed as not run, because the floorplan
check stopped on the routed wires of the final DEF; the check now leaves
signal wires to the sign-off routing check and passes on the final DEF
with 16 chains of 1,041 to 1,042 flops.

Two misses stand in ``signoff/pending``:

- Hold from ``scan_in[1]`` and ``scan_in[2]`` to the first flop of their
  chains fails in ``scan_shift`` and ``scan_capture``, by 55 ps at SS and
  32 ps at FF, on 2 of 34,448 endpoints. The tree stage repairs hold under
  the functional constraints, which hold ``scan_en`` low, so the shift
  paths from the scan ports are never seen by the repair. The fix is a hold
  repair pass under the scan-shift constraints in the tree stage, or an ECO
  with two delay buffers.
- 38 ports (``ac_ready``, ``q_valid``, ``s_axi_araddr[*]`` and others) reach
  logic with no buffer between. Placement buffers only the ports that
  design repair touches, so a ``buffer_ports`` step belongs in the placement
  stage.

The structure check failed on one repair buffer (``load_slew8194``) that
the second chain-stitching pass left with no input and no load. The flow
now removes such buffers, and ``--only structure`` on the rebuilt database
passes 7 of 7 items.

SRAM timing uses the macros' typical-only views with a 10% derate, and the
power and drop figures take the SRAMs at their stated powers, so both are
estimates.
