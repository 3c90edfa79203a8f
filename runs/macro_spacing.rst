.. ------------------------------------------------------------------
.. macro_spacing.rst : runs F1 and F2, spacing of the memories
.. ------------------------------------------------------------------

=========================================
Runs F1 and F2: Spacing of the Memories
=========================================

The first floorplan kept 60 um between the memories. A global route after
placement (KCOLS 5, placement density 0.50) overflowed in the gap between
``u_row3`` and ``u_row4``, where the buses from the resampler come down
into the detector channel.

.. code-block:: text

   F1  gap 60 um:   Total  2708687  294724  10.88%  3 / 6 / 2042
   F2  gap 120 um:  Total  2710306  286232  10.56%  3 / 1 / 23

A lower placement density (0.35) also cleared the overflow at 60 um but
spread the logic away from the clock pin (1,956 of 5,767 clk flops beyond
2.5 mm, against 1,518 at 120 um and 0.50). The spacing went to 120 um.

A detailed route of F2 (no clock tree) left 34 shorts, all between pins
on the notch's edges and the notch blockage. The notch pins now stand back
from it by one spacing to wide metal. Timing repair, the clock tree and
antennas were not part of these runs.

===============  ==========  ===========
Figure           F1          F2
===============  ==========  ===========
Macro gap        60 um       120 um
Total overflow   2,042       23
Placer slack     +0.84 ns    +0.85 ns
Wirelength       2.66 m      2.59 m
===============  ==========  ===========
