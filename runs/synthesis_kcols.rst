.. ------------------------------------------------------------------
.. synthesis_kcols.rst : run S1, cell count against KCOLS
.. ------------------------------------------------------------------

=====================================
Run S1: Cell Count Against ``KCOLS``
=====================================

The first synthesis of the full RTL at the slow corner counted cells for
each allowed kernel width, to set ``KCOLS`` as near the planned 36,000
cells as the function allows. Synthesis leaves buffering to layout, so
the netlist holds only ten buffers and ties.

=====  ======  ===================  =======================
KCOLS  Cells   Without buffers      Standard-cell area (um2)
=====  ======  ===================  =======================
3      17,496  17,486               230,233
5      20,655  20,645               271,418
7      24,025  24,015               311,902
=====  ======  ===================  =======================

``KCOLS`` = 7 comes nearest, and is now the default. No setting reaches
36,000 cells: the planned figure was an estimate, and the function was
neither padded nor cut to reach it. Later RTL changes brought the count
at 7 to 23,690 cells (308,781 um2), and scan, repair buffers and taps
raise the placed count further.

Synthesis met 11.111 ns by its own layout estimate with 0.07 ns to spare
and trades the rest for area. The longest stages are the kernel multiply
(a ripple of full adders), the resampler's radial rounding and the noise
update. Not run: a build for speed, which synthesis estimated at 2.86 ns
better.
