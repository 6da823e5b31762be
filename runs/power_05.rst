power_05: the clock tree's leaves aimed at 50 ps of slew
=========================================================

``release_1_3b`` missed the power goal by 0.167 mW (92.167 mW against
92.0). Its tree builder aimed the leaves at 37.5 ps of slew at the
registers at the slow corner (the libraries' own aim, stage log LPN-0154),
while the clock check holds clock-pin slew to 60 ps at typical and the run
measured 26.6 ps there. So the tree was sized for edges far sharper than
asked, with 1,168 leaf buffers, 370 of them BUFx12f. This record tries a
wider aim, and a tree of small buffers (``runs/power_04.rst``) beside it.

What was run
------------

A scratch checkout of ``6a9bf85`` with ``release_1_3b``'s synthesis,
floorplan and placement (the same files), and copies of
``flow/cts.tcl`` that differ only in the tree builder's buffer list and
``-max_slew``:

- A: all four buffers (BUFx4, BUFx6f, BUFx8, BUFx12f), ``-max_slew 50``;
- B: BUFx4 and BUFx6f, ``-max_slew 50``;
- C: BUFx4 and BUFx6f, the libraries' aim (``runs/power_04.rst``'s tree);
- D: BUFx4 and BUFx6f, ``-max_slew 60``;
- E: as A, with BUFx4 and BUFx6f as ``-sink_clustering_buffer``.

The clock-tree stage ran at four threads for each (``release_1_3b``'s at
eight). Each tree was then
estimated at typical, before routing, with placement parasitics and no
workload (every clock toggling every cycle), which overstates the gated
clocks but ranks the trees: the "Clock" group of the power report, the
clock buffers, and the worst register clock-pin slew.

.. list-table:: Clock-tree stage, estimated at typical before routing
   :header-rows: 1

   * - tree
     - clock buffers
     - clock group (mW)
     - worst clock-pin slew (ps)
     - setup slack, stage end (ps)
   * - ``release_1_3b``
     - 1,519
     - 21.8
     - 28.5
     - +41.2
   * - A
     - 1,104
     - 20.4
     - 26.0
     - +48.3
   * - B
     - 1,412
     - 19.7
     - 37.7
     - +30.7
   * - C
     - 2,102
     - 21.4
     - 26.4
     - +12.3
   * - D
     - 1,652
     - 22.1
     - 44.0
     - +12.6
   * - E
     - 1,125
     - 21.5
     - 34.2
     - +16.1

B and A went on through routing, ECO and finish (eight threads), and
``signoff run signoff/towanda_lmc.toml --only power,slack,clocks`` judged
each, with its own --out.

Results
-------

B (small buffers, 50 ps aim): power_mw 90.014, setup slack +82.0 ps, hold
+4.9 ps; slack and power pass; clocks FAILS on port skew at the slow
corner in both functional and BIST modes: ``u_ingest.pin_data[123]`` at
440.2 ps against a mean of 379.8 ps over the 975 port registers, 60.4 ps
against the 50 ps limit, 8 registers over. Its clock path shows why: with
BUFx6f the largest tree cell, an inner net of tap 0 drives 28 leaf
buffers (66.6 fF) at 145 ps of slew and 66 ps of delay at SS. Flow
extraction: setup +67.2 ps SS, hold +10.3 ps FF.

A (all four buffers, 50 ps aim): flow extraction setup +40.9 ps SS, hold
+11.8 ps FF; slack and power pass; the instances of the power check's
``instances.tsv`` sum to 39.155 mW against 40.667 mW in ``release_1_3b``,
1.51 mW less. The command's figures: power_mw 90.655 (1.35 mW under the
goal), setup slack +51.0 ps, hold slack +11.5 ps; clocks PASS, 44 of 44
items: clock-pin slew 26.3 ps at typical, port registers within 12.2 ps
of their mean at SS (9.6 ps TT, 8.9 ps FF).

The clock-tree stage with eight threads and the committed
``flow/cts.tcl`` gives a final DEF byte for byte the same as A's.

So the tree's leaves aim at 50 ps with all four buffers in the list
(``flow/cts.tcl``). A full release run judges the change with everything
else.
