.. ------------------------------------------------------------------
.. signoff_r6.rst : make signoff on a fresh clone
.. ------------------------------------------------------------------

=====================================
R6: ``make signoff`` on a Fresh Clone
=====================================

Purpose
=======

R5 checked the memory inputs' gate areas on R4's database only. R6 ran
``make signoff`` on a fresh clone of commit 7c2ab07 with an empty build
folder, so that synthesis, layout, the own checks and the whole sign-off
ran from committed files with the new ``[[macro]]`` entry.

What ran
========

The run took 26 minutes 44 seconds. The own checks passed, among them
the scan flush and the clock figures::

    scan_shift_tb: PASS, 8 chains
    reset_xcheck_tb: PASS
    clock clk      ss_100C_1v60  sinks  6418  insertion 3.218 ns (limit 3.50)  skew 0.558 ns (limit 0.60)  pass
    clock reg_clk  ss_100C_1v60  sinks   123  insertion 2.775 ns (limit 3.50)  skew 0.008 ns (limit 0.60)  pass
    ok    placed utilization over the L 0.465 within 0.40 0.60

The sign-off command ended::

    PASS  antenna      1 of 1 items passed, 159 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS defect_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone that lacks the locked
files' source.

Result
======

The rebuilt layout gives the same figures as R4 and R5 (setup +0.337
ns, hold +0.124 ns at ff, 157.83 mW, wire length 2,428,600 um), and the
record check confirms them against ``runs/signoff.csv``. Revision A is
signed off from a clean checkout at commit 7c2ab07.
