.. ------------------------------------------------------------------
.. placement_p1.rst : run P1, full-size global placement
.. ------------------------------------------------------------------

=====================================
Run P1: Full-Size Global Placement
=====================================

The synthesized netlist at ``KCOLS`` = 7 (23,690 cells, 6,521 flops) was
taken through floorplan, scan swap, grid, taps and global placement, with
the eight chains stitched by location after the first placement. The
placer repairs timing while it places, with ideal clocks.

.. code-block:: text

   outline: die 3592.60 x 2401.76 um, notch 1250.28 x 1071.68 um
   utilization: L core 7162317 um2, macros 2845385, cells 394784, taps 68605
   [INFO GPL-1019] Final overflow: 0.0997
   wns max 0.00
   tns max 0.00
   worst slack min 0.34
   clk period_min = 10.39 fmax = 96.23

Utilization over the L is 46.2% after placement. The worst clk path is
the pit kernel's multiply, a ripple of seven full adders, with 0.72 ns to
spare (``place_k7_worst_path.txt``). The placed timing target, WNS no
worse than -0.55 ns, is met. The floorplan check passed all 165 items
and the placed-design check found no unmatched constraint, unconstrained
endpoint, illegal macro or unconnected supply in either mode.

Open: 1,662 of 6,398 clk flops, mostly the FIFO and event registers near
the event pins in the southwest, lie more than 2.5 mm from the clock pin.
The tree's insertion delay is judged on the routed runs that follow.
