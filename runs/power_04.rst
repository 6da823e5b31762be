power_04: a clock tree of smaller buffers on release_1_3b's placement (trial, not in the flow)
============================================================================================

``release_1_3b`` missed the power goal by 0.167 mW (92.167 mW against
92.0), with the clock network at 14.71 mW and clock-pin slew at 26.6 ps
against the 60 ps limit. This trial asks whether a tree of smaller
buffers wins the difference back.

What was run
------------

A scratch checkout of ``cdf01c8`` with ``flow/cts.tcl``'s ``clock_buffers``
cut from BUFx4, BUFx6f, BUFx8 and BUFx12f to BUFx4 and BUFx6f (the root
buffer and the tap sizes unchanged), started from ``release_1_3b``'s
synthesis, floorplan and placement (the same files), and taken through
the clock tree, routing, ECO, finish and GDS stages. Then
``signoff run signoff/towanda_lmc.toml --only power,slack,clocks`` on that
database, with its own --out. The change is not in the flow, and no full
sign-off run has judged it.

Results
-------

- Flow extraction: setup +80.7 ps at SS, hold +13.6 ps at FF over all four
  modes (``release_1_3b``: +50.4 and +11.2).
- ``slack``: PASS, 84 of 84 items; ``clocks``: PASS, 44 of 44 items;
  ``power``: PASS, 4 of 4 items (the goal itself is judged by ``goals`` in
  a full run). The command's figures: power_mw = 91.909, setup slack
  +95.0 ps, hold slack +5.7 ps (``release_1_3b``: 92.167 mW, +60.8 ps,
  +10.7 ps).
- Power split: the instances of the power check's ``instances.tsv`` sum to
  40.409 mW against 40.667 mW in ``release_1_3b``, 0.258 mW less; the
  clock buffers (2,094 instead of 1,511) draw 13.25 mW instead of 13.48.

So smaller tree buffers recover 0.258 mW, 0.091 mW under the goal, a
thin margin; setup is better and sign-off's hold is 5.0 ps worse. The change needs a full
release run before it can stand in the flow.
