Design review
=============

The plan was reviewed before design work by engineers who had no part in
it, working from the requirements and the plan alone. Each row is a fault
they showed with a concrete case. The fix is now part of the plan, and the
last column names the bench run, assertion or layout run that covers it.
The second table holds the cases of a later review of the same plan, and
the third those of a review of the release 1.2 change (plan, ECO for
release 1.2) before its script was written. The fourth holds the cases of
a review of the release 1.3 power-recovery plan. Its fixes are part of the
release 1.3 work, and the last column names the runs that cover them.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The output buffer macros have one port and no write mask. At each block boundary the reader drains the forward entries while the next block's reverse entries need a write, so they wait about 16 cycles (latency over 8), or the reverse stream never returns to cut-through and the rate falls to about 5.5 positions a cycle.
     - serious
     - The staging registers (a filling row for each stream and an 8-row flop FIFO) belong to the buffer, and latency is counted to them. Whole-row writes, writes before reads. The reverse pass starts a block only when the previous block's forward entries will be out, and reads nothing while its own entries wait.
     - bench runs workload (latency and rate figures), stalls and biglevels, and the packer's latency assertion in every run
   * - R2
     - A 64x64 superblock split into four 32x32 coding blocks is coded Y0 U0 V0 Y1 U1 V1. Areas of all luma and then all chroma would code Y0 to Y3 first.
     - serious
     - An area is a run of whole blocks in arrival order, ended by the last-of-area flag. Blocks are coded in arrival order, and a last-of-superblock flag delimits the symbol count.
     - bench run mixed, checked entry by entry against the reference model
   * - R3
     - ``q_credit`` can only grant. After a core reset alone the ingest grants its full depth again while the quantizer still holds old credits, and the next beat may be mid-block.
     - serious
     - ``q_link_up`` is low in reset, in BIST and for 16 cycles after. While it is low the quantizer clears its credits and restarts at a header.
     - bench run core_reset, with the quantizer model following the link rule, a check that no credit is returned while the link is down, and a beat in the first cycle the link is up
   * - R4
     - A toggle-based BIST start fires again after a core reset alone or a TAP reset alone and overwrites live levels.
     - serious
     - The request is a level. The core starts on the synchronized rising edge, and its edge register loads the synchronized value during reset. A start is taken only with the core empty.
     - bench run bist (BIST, then a core reset and a TAP reset in mid-traffic with the traffic checked)
   * - R5
     - A TAP reset released through a synchronizer on ``tap_tck`` does nothing while TCK is stopped, so a random instruction can decode to SCAN_MODE at power-up.
     - serious
     - The TAP's flops are cleared directly by ``tap_trst_n``.
     - bench run tap (reset with TCK stopped, then IDCODE and BYPASS from the first edge), and the four-state reset check
   * - R6
     - A register bank behind a closed clock gate sees no edge during ``s_axi_aresetn`` and keeps its old value.
     - serious
     - ``lmc_clock_gate`` ORs the domain's reset into the enable.
     - bench run reg_reset (reset while the bank is idle, then a read in the first cycle after)
   * - R7
     - ASAP7's scan flops have no reset, so a reset synchronizer built from them never asserts with the clock stopped.
     - moderate
     - Both synchronizer stages are ``DFFASRHQNx1`` outside the chains, with a scan-mode mux from the reset port.
     - four-state reset check on the netlist, crossings check
   * - R8
     - With fewer than 8 lanes a word takes two cycles, so 6 or 7 lanes give at most 4 positions a cycle, not about 5.
     - moderate
     - The rate is 8 / ceil(8 / LANES). Only 6 or 8 lanes are allowed, chosen on the bench figure.
     - trial synthesis record with cells per unit, and the workload run at the chosen count
   * - R9
     - AV1 codes each position's sign and then its remainder. One sign group per word puts a later sign ahead of an earlier remainder.
     - moderate
     - A sign group closes at every position with a remainder, and the remainder entry follows it.
     - bench run mixed (remainders next to nonzero positions in one word)
   * - R10
     - The all-zero context depends on whether the transform is smaller than its block, which the header did not carry.
     - moderate
     - The header carries the plane block size.
     - bench run mixed (transforms smaller than their blocks)
   * - R11
     - The first reverse word of a dense block can give sixteen entries, and with the end-of-block entries in the same cycle the 5-bit fill count overflows.
     - moderate
     - The end-of-block entries go out in a cycle of their own.
     - bench run eobfull (eob 1,024, every level 3 or more, fill count at many offsets) and the fill-count assertion
   * - R12
     - The level plane had 4.7 um for two pin faces, their hold buffers and the BIST collars.
     - moderate
     - The level plane spans about 130 um, with 10 um channels between mirrored pairs.
     - floorplan check of channel widths and keep-outs, and the congestion over the level plane in the placement record
   * - R13
     - The area estimate was miscounted, which under the plan's own rule would lay the macros on their side.
     - moderate
     - Corrected to about 6,800 um2 of cells before scan and repair. The orientation is chosen on the measured area.
     - trial placement record (cell area, outline at 50%, orientation)

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A skipped coding block sends nothing, so the block below reads a stale cumulative level from the above context. A header with eob 0 instead would emit an all-zero symbol that the bitstream must not hold, and an all-skip superblock has no header to end it.
     - serious
     - A skip header per plane zeroes the contexts over the plane block and emits nothing. A superblock with no entries is sent as one beat of pads with ``ac_last``.
     - bench run mixed (skip headers and an all-skip superblock)
   * - S2
     - A luma area of 256 4x4 blocks needs 256 stored headers. A small header store fills before the last-of-area flag arrives and the link hangs.
     - serious
     - An area is at most 16 blocks, skip headers and eob-0 blocks included, and the header store holds 16 records per third.
     - bench runs small and mixed (areas ended by the 16-block limit)
   * - S3
     - After a core reset alone the quantizer continues mid-tile with blocks lost, and the coder joins new entries to the unfinished superblock.
     - serious
     - The first header after ``q_link_up`` rises starts a tile. A new output ``ac_link_up`` falls in core reset and BIST, and the coder discards its unfinished tile then.
     - bench run core_reset (reset_b starts a tile after the reset, checked exactly)
   * - S4
     - A third is freed when the reverse pass ends, while the forward pass may still have to read it, so ingest can overwrite its word 0 under the forward read.
     - serious
     - A third is freed only when both passes have made their last read of it. The level plane asserts that no read goes to a free or filling third.
     - the level plane's assertion in every run, bench runs small and mixed (one-block areas), and bench run thirds, in which third 2 must be freed after both passes at the end of the stream. The order of the failing case, the forward pass finishing a third after the reverse pass, could not be made at the ports. The ordering rules of the output buffer keep the forward pass ahead, and in every bench run it made its last read of an area at least six cycles before the reverse pass (run record mutants_02).
   * - S5
     - The asynchronously asserted reset reaches thousands of synchronous-reset flops at any clock phase, so some ``ac_data`` bits take the reset a cycle before ``ac_valid``.
     - moderate
     - Each reset synchronizer drives its tree from two plain flops clocked in its domain, so both reset edges are timed.
     - timing check of the reset tree in every mode, bench run core_reset
   * - S6
     - BIST can start only with the link down, but nothing takes the link down before the start, and starting on an empty ingest alone could overwrite accepted data.
     - moderate
     - A pending request lowers ``q_link_up``. BIST starts only when the ingest, the three thirds, both passes and the output buffer are empty.
     - bench run bist (the link falls while the request is pending, and traffic is checked after BIST)

.. list-table:: Release 1.2 change
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A view or own-check script that reads ``build/final`` reads release 1.1's database after the ECO, and its views then match release 1.1's checksums while claiming to be release 1.2's.
     - serious
     - The ECO writes a complete second build tree (``build/release_1_2``), and the views, the spare inventory, the chain view, the scan-skew check and every own check take the tree they are given.
     - ``release_1_2``: the views of both trees with their checksums. The release 1.2 netlist, SPEF, GDS and spare inventory differ from release 1.1's, and release 1.1's rebuilt views keep their checksums.
   * - E2
     - The router moves neighbouring wires and clock trunks to make way for new ones, so after a plain incremental route far more nets than the change touches are rerouted, and a nets-rerouted goal set from the change alone fails.
     - serious
     - The changed nets are routed in a scratch session in which every other net is special, with its wires as special wires, and the new wiring is spliced into the edited database. The frozen table keeps every routing and via layer, with only the 25 changed nets excepted and a goal of at most 25 rerouted nets.
     - ``release_1_2``: the frozen check (base layers, pins, ports, clock tree, every metal and via layer) and the goals on its figures
   * - E3
     - A copy of the patched synthesis's cones for the read data bits takes the whole read multiplexer and address decode, about 15 spare gates a bit, more than the two or three clusters within reach hold.
     - serious
     - The change is derived against release 1.1's final netlist, reusing its decode and multiplexer nets: nine spares of one cluster and an exchange of two TAP gates.
     - ``release_1_2``: equivalence against the synthesis of the patched RTL and the RTL check against the patched RTL
   * - E4
     - A registered ``ERROR`` lags ``ERRORS`` by a cycle after a clear, so a ``STATUS`` read can show an error that an ``ERRORS`` read in the same cycle does not, and the register would need an unscanned spare flop.
     - moderate
     - ``ERROR`` is the OR of the three ``ERRORS`` flops, with no register of its own.
     - the patched bench's ``regs`` run, which reads ``STATUS`` and ``ERRORS`` at each of 123 ``s_axi_aclk`` edges of one error schedule in four passes and requires bit 4 to equal the OR of ``ERRORS`` at every edge read (115), across sets, clears and each reset alone; it fails on release 1.1's RTL
   * - E5
     - CI takes 26 minutes already, so a second bench on the patched copy beside the base one overruns it.
     - moderate
     - In CI the function groups (lock, design, bench, coverage, mutants) run on the release 1.2 configuration in place of the base configuration's, whose RTL is frozen.
     - the CI run of the release commit, whose time the README gives

.. list-table:: Release 1.3 power recovery
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Release 1.3 kept version 2, but its new placement gives a new chain order. A tester reads 0x27A4_C001 from a 1.3 die, loads the 1.2 chain view and every chain miscompares.
     - serious
     - Version 3 (``ID`` 0x544C_4D03, IDCODE 0x37A4_C001) in the RTL and bench before the bench is held, and a table of releases in the test protocol with each release's version, commit and chain view checksum.
     - bench runs ``regs`` (``ID`` after a register reset) and ``tap`` (IDCODE after ``tap_trst_n``) with the new values, in the sign-off command's bench check in CI; the test protocol's table of releases, whose release 1.3 row is filled by the release run
   * - P2
     - A BIST collar gate enabled by ``bist_bus[0]`` never loads the cleared operation at the end of BIST, so the macro stays steered to BIST and the traffic after BIST misses it. Enabled by ``bist_q[0]`` it never opens for the start and ``bist_fault`` reads no flag.
     - serious
     - The collars stay ungated or are gated by ``bist_bus[0] | bist_q[0]``.
     - The collars stay on the free clock (plan, changes after the freeze). Bench runs ``bist`` and ``bist_fault`` on the gated RTL, and BIST on the final netlist with a stuck bit planted in each macro (own checks ``check-bist-netlist`` and ``bist-table``, both passed in ``release_1_3``)
   * - P3
     - Eight of the nine macro enables are combinational (level plane without its input stage, output buffer write valid or read request), and a gate at its tap sees the clock early. The clock-gate setup at SS is 55 to 70 ps. The input stage would add a cycle to a latency already at its bound of 8.
     - moderate
     - Gating checks are reported at the final places in every mode and corner, and an enable that fails is formed a cycle earlier.
     - The sign-off command's slack check with the gating items in every mode and corner, passed in ``release_1_3`` (+82.4 ps setup at SS), and the enable slack at each macro's gate at SS (``make macro-enables``, ``runs/power_02.rst``, 131.4 ps worst), so no enable moved a cycle earlier. The clock-tree stage hangs each gate as low in the tree as its registers allow, which leaves its enable as much of the cycle as it can
   * - P4
     - ``ICGx1`` gives about 220 ps slew at TT into the 25 fF macro clock pin (limit 60 ps), and the clock-tree stage detaches every macro clock pin and joins it to the register tree, which would bypass the gate.
     - moderate
     - A clock gate and a clock buffer for each macro, and the macros stay on their gated nets in the clock tree.
     - ``make check-gating`` on the final netlist, which fails when a macro clock pin is on the ungated tree (seen to fail on the netlists before gating and on planted faults), and ``make equiv-final`` (final netlist against synthesis). The sign-off command's clock-pin slew at TT failed in ``release_1_3`` (84.1 ps, register pins behind bank gates of up to 64 registers); the clock-tree stage now gives a gate at most 32 registers within 30 um, which the flow measure reads at 28.8 ps, not yet judged by a sign-off run
   * - P5
     - The SRAM saving was understated (-10 to -14 mW against about -20 mW recomputed), so the plan's low end (102.6 mW) missed its own goal, and macro leakage was counted twice.
     - moderate
     - Estimates recomputed (90 to 93 mW in all), and the goal of 100.0 mW stays.
     - The power split of the start point (``runs/power_01.rst``) and after gating (``runs/power_02.rst``), before and after side by side, and the power goal of the release configuration
