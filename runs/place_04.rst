place_04: placement of the synthesis netlist
============================================

This is the first run of ``make place`` on the netlist from the synthesis
step (82,423 cells, 17,890 registers, LANES = 8).

.. code-block:: text

   FLOORPLAN cells 11917 um2, scan growth 1299 um2, taps 328 um2, macros 11938 um2
   FLOORPLAN core 50985 um2 at 50%: 504.900 x 100.980 um (374 rows), least height 86.0 um
   FLOORPLAN level plane 71.0 to 202.0 um, output group 389.7 to 456.5 um, lanes and packer 187.6 um wide
   SCAN 17818 flops swapped, 0 of them with a data inverter, 21 kept plain

Timing at the slow corner, placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - TNS (ps)
   * - func
     - 65.5
     - 0.0
   * - mbist
     - 65.5
     - 0.0

Both modes share the same clocks, so they give the same paths. The worst
ones are all in the reverse pass and the packer:

.. code-block:: text

    slack  startpoint                                     endpoint
     65.5  u_rev_pass.q4_diag[6][0]$_DFFE_PP_/QN          u_rev_pass.q5_reach[6][5]$_DFFE_PP_/D
     67.3  u_level_plane.u_third2_odd.u_macro/rd_out[67]  u_rev_pass.s2_level[4][2]$_DFF_P_/D
     69.5  u_rev_pass.q5_col[4][0]$_DFFE_PP_/QN           u_rev_pass.s1_inside[4][2]$_DFF_P_/D
     76.6  u_packer.total_head[1]$_DFFE_PP_/QN            u_packer.level[9]$_DFF_P_/D

The second line is a raw macro output that crosses the channel and the
strip to the lanes in one cycle. The plan has the SRAM read land in a register
near the lanes, and this path has the least margin once the clock tree adds
the macro's insertion delay.

Utilization is 50.8% (cells, taps and macros over the core), the SLVT share
1.8%, and the floorplan check passes. The drop estimate on this placement,
as in ``place_02`` (164 mW, slow corner, activity 0.2), is 1.24% on VDD and
1.76% on VSS. Not run yet: the clock tree, global routing and sign-off's own
drop analysis.
