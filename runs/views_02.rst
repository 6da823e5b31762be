views_02: why the slow Liberty view missed the 5 ps tolerance
=============================================================

``release_1_0`` left one own check failing: ``make check-views`` found the
slow Liberty view pessimistic by more than 5 ps on 4 of its 36 port
figures, while the typical and fast views were within 4.1 and 3.2 ps. This
run traced the difference on the release database and changed how the
views are written, not the check.

Database: the final database of ``release_1_0`` (commit ``47ca17f``),
``towanda_lmc.odb`` (MD5 226fe4b025e9...), ``.v`` (75f4803d63b0...) and
``.spef`` (51fb75018775...), with the views that release wrote. Nothing was
rebuilt. Sessions were run by hand from a scratch folder, four at a time.

Before
------

.. code-block:: text

   port                   check        flat      model     diff
   ac_ready               setup      872.82     862.47   -10.35
   s_axi_awvalid          hold      -188.58    -194.36    -5.78
   s_axi_araddr[0]        hold      -184.21    -190.61    -6.40
   tap_tdi                setup    19835.86   19830.52    -5.34

Tracing
-------

1. The worst ``ac_ready`` path was reported in full in the flat session of
   the check (standalone OpenSTA 3.1.0, the final netlist, the SS
   libraries, the SPEF, the functional constraints). It falls at
   ``ac_ready`` and ends at ``u_out_buffer.ac_data[150]``: arrival
   360.64 ps, capture clock 253.09 ps, setup 19.63 ps, slack 872.82 ps.
2. The same path was reported in a session of the router's timer set up
   exactly as the view is written (final database, SS libraries, the
   functional constraints without driving cells, the SPEF). Same startpoint,
   endpoint, gates and clock path; capture clock 253.06 ps, setup 19.60 ps,
   but arrival 371.00 ps and slack 862.47 ps, which is the model's figure to
   the hundredth. The view is faithful to the timer that wrote it.
3. The 10.4 ps sit on one stage: the ``AO33x2`` ``u_out_buffer._09551_``
   from B1 falling to Y takes 86.74 ps in the standalone session and
   96.72 ps in the router's timer. ``report_dcalc`` on that arc gives the
   same table delay in both, 82.59 ps at 76.6 ps input slew and 2.24 fF
   (86.7 ps with the 5% late derate), and the router's timer then adds
   9.53 ps for inputs of the gate that switch together
   (82.59 + 9.53 = 92.11 ps, 96.72 ps derated). The standalone timer has
   no such step.
4. The router's timer reading the final netlist from Verilog, as the
   standalone session does, instead of the database: under the full
   functional constraints the path's slack is 137.01 ps there against
   147.30 ps in the standalone timer, the same 10.3 ps, so the difference
   is the timer, not the database.

5. Sign-off's own timer was run on sign-off's database of the same
   layout (its ``layout/final.odb`` of ``release_1_0``) with the project's
   SPEF: the path's slack is 872.82 ps and ``report_dcalc`` on the
   ``AO33x2`` arc shows the table delay alone, as in the standalone
   session. Sign-off times each input of a gate on its own.

So the flat reference agreed with sign-off, and the view did not: the views
were written by a timer that counts a delay which sign-off leaves out.

A first change (commit ``e5e1a83``) timed the flat reference with the
router's timer instead, on the belief, not then checked, that sign-off used
the same step. With it every figure was within 0.86 ps, but the reference
no longer matched sign-off; step 5 showed that, and the change was taken
back.

Fix
---

The Liberty views are written with the router's timer told to time such
inputs one by one (``tools/view_timing.tcl``, sourced by
``flow/views.tcl``), as sign-off does. The flat reference stays OpenSTA.
The layout stages keep the router's default, the more pessimistic reading.

After
-----

The slow view written so from the release database, held by the check's
flat and model steps to the unchanged OpenSTA reference:

.. code-block:: text

   PASS 36 port figures of the slow model within 5.0 ps of the flat netlist

   largest difference  0.83 ps  ac_data[0] setup
   ac_ready         setup  flat   872.82  model   872.81
   s_axi_awvalid    hold   flat  -188.58  model  -188.61
   s_axi_araddr[0]  hold   flat  -184.21  model  -184.23
   tap_tdi          setup  flat 19835.86  model 19835.85

The typical and fast views were not rewritten in this run; the release run
from the fixed commit writes and checks all three and runs ``make
check-views-fails``. A top-level timer that, like the router's, counts
inputs that switch together will find the block's port paths up to 10.35 ps
slower at SS than these views say (the figures under Before); the
integration note says so.
