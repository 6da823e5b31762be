views_01: hand-off views written and read back once
===================================================

We ran ``make views`` on the final database of a complete earlier build and
then checked each view once against that same database. The database is the
one the integration note's figures come from (flow extraction: setup WNS
+86.2 ps at SS, hold WNS +12.0 ps at FF, 25,268 um2 of cells), the same
one that ``test_01`` used: ``towanda_lmc.odb`` (MD5 270b6959723d...),
``.def`` (a36389b0f7f1...), ``.v`` (ad03c955bda0...) and ``.spef``
(7d3471399043...). The layout was not rebuilt; make was told to take the final database and SPEF as they
were, and every session was held to four cores.

The views took 1 min 42 s: Liberty at SS, FF and TT, each in a session
with only its own corner's libraries loaded, one SDC per mode, and the
abstract LEF. The chain order view that ``make views`` now also writes came
later and was not part of this run.

The new checks are ``scripts/check_views.tcl`` and ``make check-views``,
with ``make check-views-fails`` for the faults it must reject, and
``make view-latency`` for the insertion delay.

Abstract
--------

The LEF was read back in a router session and compared with the PINS and
DIEAREA of the final DEF, read as text.

.. code-block:: text

   PASS abstract size 501.174 x 103.68 um equals the DEF die
   PASS all 542 DEF pins have the same direction, layer and shapes in the abstract
   abstract obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP

The obstruction covers the whole outline on every layer, and the supply
pins are the 84 M9 straps of each net.

Liberty views
-------------

Each Liberty view was read back with ``read_liberty`` in a router session,
together with the abstract, and put under a top that has the block's ports.
All 540 signal pins of each view equal the abstract's. The port timing of
the model was then held to OpenSTA on the final netlist with the same
corner's kit libraries and the SPEF, under the functional SDC without its
port delays and driving cell, as the view was written. On both sides 18
sample ports (one or more of each interface) get a zero delay on their
own clock, no uncertainty and the SDC's 5 fF load, and both the setup and
the hold slack of each are compared, 36 figures a corner, with a tolerance
of 5 ps.

The first comparison used an ideal clock on the model and missed by the
whole insertion delay (setup slack of ``q_valid`` 845.8 ps in the model
against 1,097.7 ps in the netlist at SS). The models carry the tree's
latency in ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which
count only on a propagated clock, and their clock-to-output arcs carry no
derate while their setup and hold arcs do. OpenSTA reads the model the same
way as the router. With the clocks propagated and the SDC's 5% derates set
on the model, the figures agree:

.. list-table:: Port timing, flat netlist against the model (ps)
   :header-rows: 1

   * - port
     - figure
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - ``q_valid``
     - setup / hold requirement
     - -97.70 / 183.71
     - -97.69 / 183.65
     - -83.20 / 137.76
     - -83.20 / 137.76
   * - ``q_data[0]``
     - setup / hold requirement
     - -105.87 / 189.07
     - -105.83 / 189.02
     - -91.77 / 137.51
     - -91.78 / 137.52
   * - ``ac_ready``
     - setup / hold requirement
     - 127.26 / 190.76
     - 127.59 / 197.10
     - 56.34 / 124.26
     - 58.94 / 127.85
   * - ``s_axi_araddr[0]``
     - setup / hold requirement
     - 41.82 / 198.81
     - 60.48 / 205.20
     - 22.63 / 106.67
     - 34.53 / 109.51
   * - ``ac_data[0]``
     - clock to output, max / min
     - 486.14 / 402.50
     - 486.55 / 401.54
     - 268.90 / 231.48
     - 268.98 / 230.90
   * - ``ac_valid``
     - clock to output, max / min
     - 587.71 / 488.08
     - 587.97 / 486.97
     - 323.08 / 274.98
     - 323.40 / 274.15
   * - ``q_credit``
     - clock to output, max / min
     - 503.86 / 425.17
     - 504.30 / 424.84
     - 280.82 / 242.61
     - 281.12 / 242.42
   * - ``s_axi_rdata[0]``
     - clock to output, max / min
     - 473.38 / 393.17
     - 473.69 / 392.40
     - 234.79 / 201.72
     - 235.01 / 201.21

Requirements are taken against the clock edge at the block's pin. The fast
view carries fast delays (``ac_data[0]`` 269 ps at FF against 486 ps at
SS), and each view was written with its own corner alone.

.. list-table:: Figures within 5 ps of the flat netlist
   :header-rows: 1

   * - view
     - within
     - largest gap of the rest
     - misses
   * - slow
     - 31 of 36
     - 1.1 ps
     - ``ac_ready`` hold -6.3, ``s_axi_awvalid`` setup -5.6 and hold -5.8, ``s_axi_araddr[0]`` setup -18.7 and hold -6.4
   * - typical
     - 34 of 36
     - 4.0 ps
     - ``ac_ready`` hold -5.0, ``s_axi_araddr[0]`` setup -16.5
   * - fast
     - 35 of 36
     - 3.6 ps
     - ``s_axi_araddr[0]`` setup -11.9

Every miss is pessimistic (the model's slack is lower), and all three ports
reach a logic gate straight from the pin, without the port buffer that the
rebuild adds. We did not find the cause in the model.

SDC views
---------

Each mode's SDC view and its source constraints were read, one per router
session, onto the final database with the SS libraries, ahead of the SPEF
as the views are written, with every object query required to match. No
query of either matched nothing, and each view gives the clocks and worst
slacks of its source:

.. list-table::
   :header-rows: 1

   * - mode
     - clocks (ns)
     - setup WNS (ps)
     - hold WNS (ps)
   * - ``func``, ``mbist``
     - ``clk`` 1, ``s_axi_aclk`` 2, ``tap_tck`` 20
     - 86.2
     - 23.5
   * - ``scan_shift``, ``scan_capture``
     - ``clk`` 10, ``s_axi_aclk`` 10, ``tap_tck`` 20
     - 1,776.6
     - -51.1

The port delays of all four views refer to
``u_out_buffer.u_bank1.u_macro/clk``, an SRAM clock pin, for ``clk`` and to
``u_regs.aw_addr[0]`` for ``s_axi_aclk``. The views session reads the SDC
before the SPEF, so the reference pin is picked on unextracted wires. With
the SPEF loaded the source constraints pick a packer flop whose mid arrival
is the mean, 286.6 ps at SS, while the SRAM pin's is 294.2 ps, so the
views' port budgets sit 7.6 ps later at SS. The check above cannot see
this, because it reads both files in the same order.

Insertion delay and parasitics
------------------------------

``scripts/clock_latency.tcl`` reports the clock latency and mean arrival
with one corner loaded, under the functional SDC and the SPEF. The figures
are in the integration note. The flow's own ``build/final/latency.rpt``
was written with SS and FF loaded together and mixes them (``clk`` from
153.5 ps, the FF minimum, to 358.9 ps, the SS maximum), so it is not a
figure for either corner.

``flow/finish.tcl`` extracts once, with the kit's single rule set, and
writes one SPEF (``build/final/towanda_lmc.spef``). All three Liberty views
and every check here used that SPEF. There is no SPEF per corner, so the
fast view has no minimum wires and the slow one no maximum wires. This is
open.

Faults
------

``make check-views-fails`` must see the check reject the slow Liberty view
offered as the fast one, an abstract with ``ac_data[0]`` moved, and a
functional SDC view with ``clk`` at 1.1 ns. It passed, with 34 of the 36
figures of the slow view off at FF and these first lines:

.. code-block:: text

   FAIL q_valid setup slack 1097.69 ps in the model, 1083.20 ps in the flat netlist
   FAIL pin ac_data[0] has 1 shapes in the abstract, first M6 501105 128160 501174 128192, and 1 in the DEF, first M6 501105 28160 501174 28192
   FAIL clock clk is 1100.0 with the view, 1000.0 with the source constraints

``make check-views`` itself ended in ``FAIL views: slow fast typical`` on
the 8 figures above. The abstract and all four SDC views passed. The check, its
faults and the latency report took 10 minutes together on four cores, most
of it in the three OpenSTA sessions that read the flat netlist and the SPEF.

Not checked
-----------

- The GDS was seen only through its merge log (262 cells written). It was
  not read back or compared with the abstract.
- The SPEF was only read by the sessions above, with no check of its own.
- Only the functional mode has Liberty views, and only 18 ports were
  compared at each corner.
- The SDC views were compared by clocks and worst slacks, not line by line
  or path by path.
- The chain order view was not written in this run.
