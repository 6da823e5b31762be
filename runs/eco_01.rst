eco_01: clock-pin slew by ECO on the release database
=====================================================

``release_1_0`` failed one sign-off item, the clock-pin slew at the typical
corner:

.. code-block:: text

   fail slew/func/TT: 63.162 ps (at most 60), u_level_plane.u_third1_even.bist_q[11]$_DFF_P_/CLK; 47 of 16739 pins over

Cause
-----

Our own timing of the release database at the typical corner, with the
flow's SPEF, put the pins over 55 ps on leaf buffers of the core tree, most
of them ``BUFx6f`` driving 15 to 20 registers in the level plane's channels
and in front of the output banks, where the leaf wires are longest. The
worst pin had 93.2 ps at the slow corner and 64.0 ps at the typical one, a
ratio of 0.69. The tree stage and the repairs load only the slow and fast
corners and hold no clock-pin slew limit, so nothing in the flow saw the
typical-corner limit.

A first try sized the leaves in the tree stage (above 72 ps at the slow
corner, placement parasitics). It resized ten leaves, and the placement
that followed gave one overflowing gcell edge at global route in the north
band above the level plane (x 134.5 um), so the stage stopped. A change
before global routing moves the whole routing, so the fix went to the ECO
stage on the routed database instead.

Fix
---

The ECO stage measures, with the extracted parasitics, the worst clock-pin
slew on each leaf buffer's registers at the slow corner, and gives every
leaf over 80 ps the next size up (80 ps at SS is about 55 ps at TT). Cells
that stand are locked around the legalizer, and only the resized leaves
and their nets are placed and routed again. On the release database
(commit ``1689f6d``, the release build's stages up to routing and a new
ECO and final stage):

.. code-block:: text

   before the ECO: setup 81.8 ps, hold 12.7 ps
   before the ECO: 6 leaf buffers over 80.0 ps of clock pin slew
   clkbuf_leaf_2_clk_tap_2_out BUFx6f_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, 93.5 ps
   clkbuf_leaf_37_clk_tap_6_out BUFx6f_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, 93.2 ps
   ... four more at 86.0 to 88.0 ps
   [INFO DRT-0199]   Number of violations = 0.

The flow's extraction after the ECO gave setup +81.8 ps and hold +14.1 ps
in every mode.

Sign-off checks on the ECO database
-----------------------------------

``signoff run --only clocks,slack,electrical,structure,routing,placement,equiv``
with its own output folder and six jobs, 87 minutes beside the CI run:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  placement    4 of 4 items passed, 1096 s
   PASS  electrical   25 of 25 items passed, 2294 s
   PASS  slack        84 of 84 items passed, 2302 s

.. code-block:: text

   PASS  routing      6 of 6 items passed, 5076 s
   PASS  clocks       44 of 44 items passed, 5241 s
           slew/func/TT: 52.964 ps (at most 60), u_level_plane.u_third1_even.bist_q[11]$_DFF_P_/CLK; 0 of 16739 pins over
   SIGNOFF PARTIAL towanda_lmc (not signed off): 7 passed; not run: lock, design, bench, ...

Setup stayed at +88.5 ps (func, SS) and hold went from +13.3 to +13.7 ps
(FF). The worst pin of ``release_1_0`` went from 63.2 to 53.0 ps.

Our own timing at the typical corner, with the flow's SPEF and the same
script that found 64.0 ps on the release database, gives a worst
register clock-pin slew of 53.6 ps on the ECO database
(``u_rev_pass.q1_item[20]``), and no pin over 55 ps.

The full sign-off run on this database, and a clean-checkout release from
it, were not made in this session.
