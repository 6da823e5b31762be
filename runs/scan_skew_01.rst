scan_skew_01: lockup latches and the trunk taps
===============================================

Lockup latches stand only where a chain passes between ``clk`` and
``s_axi_aclk`` flops or between the two halves of the clock trunk. Inside
one half a chain also passes from one tap's tree to another's without a
latch, and this run measures whether those taps are distant branches.

``make scan-skew`` reads the final database of the release build (commit
``47ca17f``) with one corner loaded at a time, the scan_shift constraints
and the flow's SPEF. Every chain link is traced from a scan input back
through buffers and inverters to the flop or latch that drives it, and
each flop is given the trunk tap whose tree reaches its clock pin. Skew is
the capture flop's late clock arrival less the launch flop's early one, so
it includes the 5% derate between the two.

.. code-block:: text

   scan_shift, slow corner
   class           links  skew max ps    hold slack ps
   same_tap        16360         67.2             32.0
   within_half       159         67.7             49.2
   across_halves       0            -                -
   latched             3         48.7           5019.7
   other_clock       126         64.9             53.4

   scan_shift, fast corner
   same_tap        16360         37.0             13.9
   within_half       159         39.2             17.1
   across_halves       0            -                -
   latched             3         52.8           5024.8
   other_clock       126         28.0             17.0

The 159 links between taps of one half see no more skew than the links
inside one tap's tree (67.7 against 67.2 ps at SS, 39.2 against 37.0 ps at
FF), and their worst hold slack is larger than the worst of the same-tap
links at both corners. The taps of one half are balanced to the same
target by the tree stage, so they are not distant branches, and the plan
keeps latches at the halves and the clock domains only. No link crosses
the halves without a latch. ``other_clock`` counts links inside the
register clock's tree, which hangs on no trunk tap.

On the earlier database (``test_01``), 168 such links had +45.6 ps (SS)
and +17.5 ps (FF) of hold slack, the same picture.
