Towanda-LMC chip integration
============================

Towanda-LMC is one flat ASAP7 block of 501.174 x 103.680 um with nine SRAM
macros, a 1.0 GHz core clock, an AXI4-Lite register port on a clock of half
that rate, full scan in 16 chains and an IEEE 1149.1 TAP. This note gives
what the chip needs to place, feed, clock, reset and time it. Ports and
registers are in the interface note, and function, clocking and test in the
design plan.

Release 1.2 (commit ``df25798``, tag ``v1.2``) is a metal-only change of
release 1.1 and is signed off on the database of run ``release_1_2``
(``runs/release_1_2.rst``, which lists the checksums of the hand-off views
of both releases). It reads version 2 in ``ID`` and in the TAP's IDCODE and
adds ``STATUS.ERROR`` (interface note), built from nine spare cells of
cluster 8 and an exchange of two TAP gates. Every cell, pin, macro, grid
strap and bump of release 1.1 stands where it was, and only the metal and
via masks M2 to M7 and V1 to V6 differ. Its flow extraction gives setup WNS
+97.1 ps at SS and hold WNS +13.4 ps at FF over all four modes, as release
1.1's does.

Release 1.1 (commit ``981dfd9``, tag ``v1.1``) is signed off on the
database of run ``release_1_1`` (``runs/release_1_1.rst``), with a buffer
on every switching port and 51 clusters of spare cells. The spares came in
after global placement, so the outline, the macros, the pins, the power
grid and the bump sites are those of release 1.0.1 (``6cf23e1``, run
``release_1_0_1``), which equals ``signoff_02`` and, but for six clock leaf
buffers, ``release_1_0`` (``47ca17f``). Outline, pin, grid and bump
figures marked with those runs therefore hold for releases 1.1 and 1.2,
while timing figures marked with them describe the earlier database.

Telling the releases apart
--------------------------

Both releases have the same outline, pins, abstract and timing views within
the view tolerance, so a chip can take either. Software and the tester tell
them apart by the identifiers:

.. list-table::
   :header-rows: 1

   * - read
     - release 1.1
     - release 1.2
   * - ``ID`` (0x000)
     - 0x544C_4D01
     - 0x544C_4D02
   * - TAP IDCODE
     - 0x17A4_C001 (version 1)
     - 0x27A4_C001 (version 2)
   * - ``STATUS`` bit 4
     - always 0
     - ``ERROR``, the OR of the ``ERRORS`` bits

Driver code that polls ``STATUS`` for errors must read ``ID`` first and
fall back to reading ``ERRORS`` on release 1.1 parts.

Release 1.3 is a power-recovery revision built by the whole flow from RTL.
It reads 0x544C_4D03 in ``ID`` and 0x37A4_C001 in IDCODE (version 3), with
``STATUS.ERROR`` as in release 1.2, and it keeps the registers, ports,
outline, pin placement, power grid and spare grid of release 1.2. Each
SRAM macro is clocked only in the cycles that access it, and the register
banks that load rarely sit behind clock gates (``runs/power_02.rst``). It
also mends six faults of the function of release 1.2, each described in
``runs/defects_1_3.rst``: the base contexts of ``TX_64X32`` and
``TX_32X64``, stale header records with short areas and a slow coder, a
BIST request with traffic in flight, the handshakes of the register port
and of the core links while their resets are asserted, ``ERRORS.HEADER``
for a plane block size above 21, and the timing of ``scan_en`` in scan
capture. It has a new placement, a new
clock tree and new chains, so its timing views and chain view replace
release 1.2's. Its release run and verdict are in
``runs/release_1_3c.rst``.

Outline and pins
----------------

The outline is fixed in ``flow/config.tcl`` at a core of
496.854 x 99.360 um inside a die of 501.174 x 103.680 um, with 2.16 um
between core and die on every side. The block is a 5:1 strip meant to sit
between motion search (north) and the loop filter (south), with data
flowing west to east. No pin sits on the south edge.

.. list-table:: Pin groups (``release_1_0``, read from the final DEF)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - west
     - ``q_*`` (quantizer link)
     - 132
     - M4 (77), M6 (55)
     - y 41.964 to 89.872
   * - east
     - ``ac_*`` (coder link)
     - 260
     - M4 (153), M6 (107)
     - y 28.812 to 92.304
   * - north, west end
     - ``s_axi_*``, ``tap_*``, ``scan_*``
     - 146
     - M5 (82), M7 (64)
     - x 2.028 to 75.152
   * - north, middle
     - ``clk`` (M7), ``rst_n`` (M5)
     - 2
     - M5, M7
     - x 243.344 and 240.588

Horizontal edges take pins on M4 and M6, the north edge on M5 and M7.
Pins sit on the routing tracks (M4 and M5 every 0.048 um, M6 and M7 every
0.064 um) and at least two tracks apart, so 0.096 um on M4 and M5 and
0.128 um on M6 and M7. A pin is 0.024 x 0.084 um on M4 and M5 and
0.032 x 0.069 um on M6 and M7, on the die edge, and no pin lies within
2 um of a corner. The north-west group fills the first 15% of the width
and ``clk`` and ``rst_n`` lie within 10 um of the middle of the north edge,
where the core clock trunk starts. Signals of the block use M2 to M7 and the
supply grid M1 to M9. Against earlier builds the ``q_*`` and ``ac_*`` pins
have moved along their edges and changed their layer split, while ``clk``,
``rst_n`` and the north-west span are where they were.

Power
-----

The block has one supply pair, VDD and VSS. Inside, the rows are fed by M1
and M2 rails, straps on M5, M6 and M7, and a mesh of 2 um straps on M8
(horizontal) and M9 (vertical), 6 um apart for each net with VDD and VSS
alternating every 3 um. The SRAMs' M4 supply stripes are crossed by M5
straps. The block's supply pins are its M9 straps, 83 for each net, from
y 2.151 to 101.529 um.

The drop analysis assumes bumps on a 50 um grid centred on the die, VDD and
VSS alternating in both directions, each with a 16 um pad that lands on two
or three M9 straps of its own net. For this outline that is 10 x 2 bumps:

.. list-table:: Assumed bump grid (``flow/pdn.tcl``, fixed outline)
   :header-rows: 1

   * - row y (um)
     - x (um) of the first bump, then every 50 um
     - nets from west to east
   * - 26.840
     - 25.587
     - VDD, VSS, VDD, ... VSS
   * - 76.840
     - 25.587
     - VSS, VDD, VSS, ... VDD

The chip must put a bump (or a top-level strap of the same net that covers
the pad's area) at each of these 20 sites and feed both nets there. The
sign-off drop analysis takes the feed at every M9 strap under a pad, at the
pad's centre line and 6 um either side, which gives 81 points a net. With
fewer or moved bumps the drop figures of the release record no longer hold.

The block's share of the drop is 3% of the supply at 1.25 times the dense
workload's power, judged as 2.4% at the workload's own power because static
drop is linear in current (``signoff/towanda_lmc.limits.toml``). At the
typical corner's 0.70 V that is 16.8 mV. The SRAMs count at one access per
cycle (6 mW per 256x128, 3.5 mW per 256x64), which is an estimate from the
macros' stated powers.

On the release database the sign-off command found a worst static drop
of 5.32 mV (0.76%) on VDD, at the level plane's third 1 odd macro, and
6.25 mV (0.89%) on VSS, at the line buffer, with 115.6 mW from the
workload's simulated activity at the typical corner (``release_1_1``).
The block thus takes under a third of its 2.4% share; the top's own drop
from the bumps to the block comes on top.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - port
     - functional
     - scan modes
     - relation
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - core clock
   * - ``s_axi_aclk``
     - 2.0 ns
     - 10 ns
     - ``clk`` divided by 2 outside the block, rising edges aligned at the pins
   * - ``tap_tck``
     - 20 ns
     - held still
     - asynchronous to both

The constraints define ``s_axi_aclk`` as a generated clock of the ``clk``
port with no source latency of its own, and every path between the two
domains is timed. The chip must therefore deliver both clocks with their
rising edges aligned at the block's pins, and any skew between the two
pins is taken out of the 30 ps setup and 8 ps hold uncertainty. In the scan
modes the tester drives both at the same 100 MHz.

Each port drives a tree of its own. The core trunk runs from a root buffer
under the ``clk`` pin to eight taps, and the register clock tree was
delayed to the core tree's latency at the slow corner. From release 1.3 the
nine SRAM clock pins and about 8,700 flops hang behind the RTL's 114 clock
gates inside the block, which the clock-tree stage copies so that each copy
clocks at most 32 neighbouring registers. The gates are balanced to the free
registers' latency, every gate opens under its domain's reset and in scan
mode, and none of them needs anything from the chip. The insertion delay
below was taken from the built tree with one corner loaded at a time, under
the functional constraints and the extracted SPEF, with the SDC's 5%
derates (``scripts/clock_latency.tcl``, ``make view-latency``). The mean is
midway between early and late arrival over the rising-edge registers, and
it is the point from which the port budgets count.

.. list-table:: Insertion delay from the pin (``release_1_1``, the database of releases 1.1 and 1.2), ps
   :header-rows: 1

   * - clock
     - SS mean
     - SS range
     - TT mean
     - TT range
     - FF mean
     - FF range
   * - ``clk``
     - 285.6
     - 254.5 to 339.5
     - 214.8
     - 190.5 to 255.6
     - 175.4
     - 154.6 to 208.6
   * - ``s_axi_aclk``
     - 298.0
     - 265.7 to 325.1
     - 206.6
     - 182.3 to 225.8
     - 153.9
     - 134.5 to 168.6
   * - ``tap_tck``
     - 56.3
     - 50.9 to 61.8
     - 40.3
     - 36.6 to 44.3
     - 31.7
     - 28.8 to 34.8

The latest ``clk`` sink at every corner is an SRAM clock pin, the level
plane's third 1 even macro. Note that the register tree is 12.4 ps later
than the core tree at SS but 8.2 ps earlier at TT and 21.5 ps earlier at
FF, because it was balanced at SS only. In release 1.0.1 the ``clk`` means
were 278.5, 209.5 and 171.1 ps; the spare flops hang on the core tree's
leaves, and the tree was built again around them.

.. list-table:: Insertion delay from the pin (``release_1_3c``, release 1.3, not signed off), ps
   :header-rows: 1

   * - clock
     - SS mean
     - SS range
     - TT mean
     - TT range
     - FF mean
     - FF range
   * - ``clk``
     - 350.3
     - 308.1 to 423.2
     - 262.8
     - 230.7 to 316.5
     - 213.8
     - 188.0 to 259.0
   * - ``s_axi_aclk``
     - 355.3
     - 314.5 to 405.5
     - 248.3
     - 219.5 to 283.1
     - 187.3
     - 165.0 to 213.4
   * - ``tap_tck``
     - 95.2
     - 87.3 to 104.4
     - 67.9
     - 61.9 to 75.3
     - 53.2
     - 48.4 to 59.2

The latest ``clk`` sink is an output buffer register at SS and a packer
record register at TT and FF. The register tree is 5.0 ps later than the
core tree at SS but 14.5 ps earlier at TT and 26.5 ps earlier at FF,
because it is balanced at SS only.

Port budgets
~~~~~~~~~~~~

Input and output delays count from the mean arrival of the port's clock at
its registers. The block meets its own side of each budget, and the chip
must meet the rest with its registers on the far side clocked at the
block's mean insertion delay. Any difference between the two comes out of
the 30 ps setup and 8 ps hold uncertainty.

.. list-table:: Budgets outside the block, functional and BIST modes
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
   * - ``q_*``
     - ``clk``
     - 450 / 0
     - 450 / 0
   * - ``ac_*``
     - ``clk``
     - 400 / 0
     - 400 / 0
   * - ``s_axi_*``
     - ``s_axi_aclk``
     - 1,000 / 0
     - 1,000 / 0
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tap_tck``
     - 8,000 / 0
     - 8,000 / 0

In the scan modes every clocked port has 4 ns. The inputs are timed behind
a ``BUFx4_ASAP7_75t_R`` driver and the outputs into 5 fF. The three resets
are bounded by one core period from their ports, and outside the scan
modes the scan ports are bounded by 500 ps with no hold relation.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - port
     - domain
     - clears
   * - ``rst_n``
     - ``clk``
     - the core: links, passes, buffers, counters and BIST
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - ``CTRL``, ``SCRATCH`` and the AXI4-Lite slave
   * - ``tap_trst_n``
     - ``tap_tck``
     - the TAP, the BIST request and scan mode

``rst_n`` and ``s_axi_aresetn`` are caught at once by a pair of
``DFFASRHQNx1`` flops, but the logic takes both edges from two plain flops
after the pair, two to three clock edges after the port, so their clocks
must run for the assertion as for the release. Only the handshake outputs
of each port (``q_credit``, ``q_link_up``, ``ac_valid``, ``ac_link_up`` and
the five AXI readies and valids) follow the pair, and fall at the
assertion.
``tap_trst_n`` clears the TAP's flops directly and acts with TCK stopped.

We expect this order at power-up:

#. Hold all three resets low while the supplies and clocks settle.
#. Release ``tap_trst_n``. Scan mode is a TAP register, so the core is only
   known to be out of scan mode once the TAP has been reset (by
   ``tap_trst_n`` or five TCK cycles with TMS high).
#. Release ``rst_n`` and ``s_axi_aresetn``, in either order. The quantizer
   may send once ``q_link_up`` is high, and software may access once
   ``s_axi_awready`` or ``s_axi_arready`` is high.

A reset alone later is allowed for any of the three, with the effects in
the interface note.

Scan and TAP
------------

The chip's test controller reaches the block through its TAP and 16 scan
chains. The chains hold 1,041 to 1,042 flops each (``release_1_1``) and are
stitched in placement order, with a lockup latch wherever a chain passes
between the two clocks or between branches of the trunk.

- Select the TAP's SCAN_MODE instruction (0100) first and hold it while
  scan runs. The constraints of both scan modes rest on it.
- Drive ``clk`` and ``s_axi_aclk`` at the same 100 MHz, with ``tap_tck``
  still, and ``scan_en`` high to shift and low to capture.
- ``scan_in[i]`` feeds the first flop of chain i and ``scan_out[i]`` is
  driven by the last. A chain of odd length comes out inverted.
- ``tap_tdo`` changes on the falling edge of TCK. IDCODE reads 0x17A4_C001
  on release 1.1 and 0x27A4_C001 on release 1.2 (0x37A4_C001 on release
  1.3), whose manufacturer field is zero and must be set for the chip. The
  tester picks the chain view by the version field (test protocol,
  "Releases").
- BIST runs March C- on all nine macros from the BIST_START instruction and
  reports done and nine fail flags through BIST_STATUS.

The flow repairs hold under the scan constraints as well as the
functional ones, so every scan input is timed at the 0 ps minimum input
delay of the constraints and needs no extra hold at the chip. The worst
hold of both scan modes in ``release_1_1`` is +13.4 ps at FF with flow
extraction and +13.4 ps at FF in sign-off (+35.8 ps at SS). The
55 ps miss from ``scan_in`` of the first sign-off (``signoff_01``) no
longer applies.

Keep-outs and the abstract
--------------------------

The abstract (``build/views/towanda_lmc.lef``, class BLOCK) obstructs the
whole outline on M1 to M9 and on the threshold-voltage layers, so the chip
routes nothing over the block and reaches it only at its edge pins and its
M9 supply straps. The chip's own wires and cells must keep the usual
spacing to the die edge, and the block expects the bump sites above to be
left to its supplies.

Spare cells
-----------

The block carries 51 clusters of spare gates for metal-only fixes after
tape-out, on a 17 x 3 grid that the design plan's floorplan section derives
from the reach of such a fix (31.6 um, Manhattan, within 50 ps of added
wire delay at SS). Each cluster holds two rows of about 3.5 um:

- ``spare_cNN_tielo_0`` (``TIELOx1``), ``spare_cNN_inv_0/1`` (``INVx2``),
  ``spare_cNN_buf_0/1`` (``BUFx2``), ``spare_cNN_nand2_0/1`` (``NAND2x2``),
  ``spare_cNN_nor2_0/1`` (``NOR2x2``), all inputs on net ``spare_cNN_lo``
- ``spare_cNN_aoi22_0`` (``AOI22x1``), ``spare_cNN_oai22_0`` (``OAI22x1``),
  ``spare_cNN_xor2_0`` (``XOR2x2``), ``spare_cNN_xnor2_0`` (``XNOR2x2``), all
  inputs on net ``spare_cNN_hi``, driven by ``spare_cNN_tiehi_0``
  (``TIEHIx1``)
- ``spare_cNN_dff_0`` (``DFFHQNx1``, no scan), D on ``spare_cNN_lo``, clock
  on the core clock leaf of its eighth of the strip, QN open

``make views`` writes ``build/views/towanda_lmc_spares.txt`` from the final
database: every spare with its cluster, cell, lower-left corner and
orientation, and the net on each pin. Four lines of cluster 25 in
``release_1_1``:

.. code-block:: text

   25  spare_c25_dff_0  DFFHQNx1_ASAP7_75t_R  250.452  51.840  R0  CLK=clknet_leaf_125_clk_tap_3_out D=spare_c25_lo QN=open
   25  spare_c25_nand2_0  NAND2x2_ASAP7_75t_R  249.318  51.570  MX  A=spare_c25_lo B=spare_c25_lo Y=open
   25  spare_c25_tielo_0  TIELOx1_ASAP7_75t_R  248.184  51.570  MX  L=spare_c25_lo
   25  spare_c25_xor2_0  XOR2x2_ASAP7_75t_R  249.264  51.840  R0  A=spare_c25_hi B=spare_c25_hi Y=open

On that database every register lies within 31.2 um (Manhattan) of a
cluster's centre, against the plan's reach of 31.6 um. To use a spare in a fix, take the
nearest cluster to the fix point from that list, disconnect the spare's
inputs from the tie net and join them to the fix's nets, join the output to
its loads, and route the changed nets in metal only; the tie cells stay to
tie any input that the fix leaves unused. The spare flop already has its
clock: a fix joins only its D and QN, and the new paths' setup and hold are
then timed on the fixed layout, with spare buffers as delay where hold
needs it. The spare flop is not in the chains, so a fix that uses it leaves
that register out of scan test. In release 1.1 no spare output drives
anything, the gates and tie nets are dont_touch in the flow, and the spares
change no port timing.

Release 1.2 uses nine spares, all of cluster 8 (about x = 74 um, y = 88 um,
beside the register slave): both inverters, both NAND2, both NOR2, the
AOI22, the OAI22 and the XOR2. Their rows in the release 1.2 inventory end
with ``used``. The rest stay tied and dont_touch:

.. list-table:: Spares left in release 1.2
   :header-rows: 1

   * - kind
     - left
     - of
   * - INVx2, NAND2x2, NOR2x2
     - 100 each
     - 102 each
   * - AOI22x1, OAI22x1, XOR2x2
     - 50 each
     - 51 each
   * - BUFx2
     - 102
     - 102
   * - XNOR2x2, DFFHQNx1
     - 51 each
     - 51 each

Cluster 8 keeps its two buffers, its XNOR2 and its flop, and every other
cluster is complete. A later fix in the register slave has little left
nearby: clusters 5 and 11 lie 41 and 54 um from the farthest pin of this
change, beyond the plan's reach.

Timing views
------------

``make views`` writes every view from the final database, each Liberty view
in a session with only its own corner's libraries loaded. The Liberty
views time each input of a gate on its own, as sign-off does
(``runs/views_02.rst``). The SDC views are written with the SPEF loaded
ahead of the constraints, as sign-off reads them, so that each port budget
counts from a register near the mean clock arrival of the wired tree
(``runs/views_03.rst``).

.. list-table:: Hand-off views and their check (``make check-views``) in ``release_1_1``
   :header-rows: 1

   * - view
     - covers
     - how it was checked
     - result
   * - ``towanda_lmc_slow.lib``
     - SS, 0.63 V, 100 C, functional mode
     - 36 port figures against OpenSTA on the flat netlist, 5.0 ps allowed
     - passes, 36 of 36 within 0.86 ps
   * - ``towanda_lmc_typical.lib``
     - TT, 0.70 V, 25 C, functional mode
     - as above
     - passes, 36 of 36 within 0.49 ps
   * - ``towanda_lmc_fast.lib``
     - FF, 0.77 V, 0 C, functional mode
     - as above
     - passes, 36 of 36 within 0.47 ps
   * - ``towanda_lmc_<mode>.sdc``
     - ``func``, ``mbist``, ``scan_shift``, ``scan_capture``
     - read back onto the final database after the SPEF, then clock periods,
       worst slacks and the worst setup and hold slack from the inputs and
       to the outputs of each clock held to the source constraints
     - passes in all four modes, every figure equal to the source's
   * - ``towanda_lmc.lef``
     - abstract
     - size and pins against the final DEF, and against each Liberty view
     - passes, 542 pins equal the DEF and 540 signal pins equal each view

The Liberty views are timing models of the functional mode. They must be
used as follows:

- Propagate the block's clocks at the top. The models keep the tree's
  insertion delay in clock tree path arcs, which count only on a propagated
  clock. With an ideal clock every port figure is off by the whole
  insertion delay (at SS about 250 to 340 ps in release 1.2 and 310 to
  420 ps in release 1.3).
- Apply the block's 5% early and late derates to the model at the top. The
  clock-to-output arcs carry none, while the setup and hold arcs already
  hold them.
- Drive each input from a real cell. The models were written without the
  SDC's driving cell, so that the top's driver is not counted twice.

The three Liberty views were made from one SPEF, which ``flow/finish.tcl``
extracts once. The kit has one set of extraction rules, so one SPEF serves
every corner, and the fast view has no minimum wires nor the slow one
maximum wires. All three use the SRAMs' typical-only Liberty, with the 10%
derate of the SDC.

The SDC views name internal pins and serve the block's own netlist. Their
port delays refer to one register clock pin for each clock, which the
constraints pick near the mean arrival of the wired tree:

.. list-table:: Reference pins of the SDC views at SS (``make reference-arrivals``)
   :header-rows: 1

   * - release
     - clock
     - reference pin
     - early / late arrival (ps)
     - mean arrival (ps)
     - midpoint less mean (ps)
   * - 1.2
     - ``clk``
     - ``u_packer.record[0][15]$_DFFE_PP_/CLK``
     - 264.1 / 307.2
     - 285.7
     - 0.00
   * - 1.2
     - ``s_axi_aclk``
     - ``u_regs.w_data[20]$_DFFE_PP_/CLK``
     - 276.0 / 322.4
     - 298.0
     - +1.20
   * - 1.2
     - ``tap_tck``
     - ``u_tap.g_status[1].u_sync.meta$_DFF_P_/CLK``
     - 51.2 / 61.3
     - 56.3
     - 0.00
   * - 1.1
     - ``clk``
     - ``u_ingest.fifo_mem[10][45]$_DFFE_PP_/CLK``
     - 263.8 / 307.4
     - 285.6
     - 0.00
   * - 1.1
     - ``s_axi_aclk``, ``tap_tck``
     - as release 1.2
     - as release 1.2
     - 298.0, 56.3
     - +1.22, 0.00

The figures were measured on the final databases of both releases built
from commit ``df25798`` (the release 1.1 database rebuilds bit for bit),
with every mode's view naming the same pins. Release 1.2's mean clock
arrival moved by 0.1 ps, so its views count ``clk`` port delays from
another register near the mean. At TT and FF every reference pin lies
within 1.5 ps of its clock's mean. The view check holds every port figure
of the views to the source constraints.

Known limits
------------

- Latency from a level read to the output buffer is 8 cycles on the bench,
  at its bound of 8, with no cycle of margin (``bench``).
- The sustained rate on the dense workload is 3.723 positions a cycle
  against 3.2 (``bench``), but a run of 4x4 blocks gives only 0.525
  positions a cycle (``bench``), about a seventh of it. The rate the chip
  can count on depends on the mix of transform sizes.
- Timing on SRAM paths, the power and the drop rest on the SRAMs'
  typical-only views with a 10% derate and on their stated powers, so they
  are estimates.
- The Liberty views time the inputs of a gate one by one, as sign-off
  does. A top timer that counts inputs carrying one signal as switching
  together will find some input paths with less slack than the views give
  (``make joint-inputs``). On release 1.2 at SS the largest differences are
  15.20 ps on ``s_axi_araddr[0]`` setup, whose path runs through three
  gates of the change with paired inputs, and 14.22 ps on
  ``s_axi_wdata[31]`` hold (release 1.1: 14.21 ps on the same hold, 0.52 ps
  on that setup). At TT they are 10.14 ps and at FF 7.84 ps. Output paths
  do not differ.
- One SPEF serves every corner, because the kit has one set of extraction
  rules. The fast view has no minimum wires and the slow view no maximum
  wires.
- The SDC views pick the register that each port budget counts from on our
  own extraction, and sign-off picks on its own. On the ``signoff_02``
  database the two picks for ``clk`` differ, and their late clock arrivals
  at SS in our timing are 299.4 ps and 297.0 ps.
