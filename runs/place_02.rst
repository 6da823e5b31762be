place_02: power grid sized for the drop limit
=============================================

The first grid kept M6 at half the stock density to save tracks over the
macro groups (straps every 8.64 um), with M7 every 10.8 um and a mesh of
1.6 um straps every 8 um on M8 and M9. We estimated the static drop on the
``place_02`` placement with the flow's own grid analysis, fed at the bump
sources that ``pdn.tcl`` writes for sign-off. Power was 162 mW at the slow
corner with an input activity of 0.2 and every SRAM at its full power. This is
an estimate, not the sign-off figure, which uses the workload's activity.

.. code-block:: text

   Total power      : 1.62e-01 W
   Worstcase IR drop: 3.22e-02 V
   Percentage drop  : 4.60 %

The limit is 2.4%. Fed over all M9 straps the same grid dropped 3.05%, so
the straps below the mesh were too sparse for the dense reverse lanes
(worst point at x 257 um), and the mesh itself added the rest. We rebuilt the
grid on the same placement in steps:

.. list-table::
   :header-rows: 1

   * - M6 pitch
     - M7 pitch
     - M8, M9 straps
     - feed points
     - drop, all straps
     - drop, bumps
   * - 8.64
     - 10.8
     - 1.6 every 8.0
     - pad centre
     - 3.05%
     - 4.60%
   * - 4.32
     - 10.8
     - 1.6 every 8.0
     - pad centre
     - 1.99%
     - 3.75%
   * - 4.32
     - 5.4
     - 1.6 every 8.0
     - pad centre
     - 1.51%
     - 3.27%
   * - 4.32
     - 5.4
     - 2.0 every 6.0
     - pad centre
     - 1.46%
     - 2.36%
   * - 4.32
     - 5.4
     - 2.0 every 6.0
     - centre and 6 um either side
     - 1.46%
     - 2.05%

2.0 um is the widest strap that M8 and M9 allow. Halving the M5 pitch as well
took the pad-centre figure from 2.36% to 1.92%, but it would have taken a
third of the M5 tracks, so we kept M5 at the stock 2.16 um. The feed points now cover the
16 um pad at three places along each strap under it, which is how the pad
meets the mesh.

``place_03`` ran the whole flow with the new grid: VDD dropped 1.99% and VSS
2.21%, and setup stayed at +64.5 ps. The cost is M6 back at the stock density,
about 17% of its tracks over the macro groups. Global routing will show
whether the level plane's M6 crossing still fits.
