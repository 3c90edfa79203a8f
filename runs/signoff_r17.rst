.. ------------------------------------------------------------------
.. signoff_r17.rst : run R17, release 1.6, seven levels
.. ------------------------------------------------------------------

=============================================
Run R17: Release 1.6, Seven Levels
=============================================

1 Run
=====

Run R17 was ``make -j2 -O -k signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit a418531, the release 1.6 build, with an empty
build folder. The clone stood beside the locked files, so each level's
``lock`` check compared them. The run started at 15:50:01 and ended at
17:18:13 (88 minutes 12 seconds), with exit status 2: ``-k`` let every
level run, and A1 and B1 failed as expected (section 2).

It built revision A from synthesis, revision B by its ECO, revisions A1
and B1 by the metal stage, the 100 MHz grade from its own synthesis,
revision B at 100 MHz by the ECO on the grade and revision C from its
own synthesis, one build at a time. It then signed off in two lanes: A,
A1, the grade and revision C on cores 0 to 6, and B, B1 and revision B
at 100 MHz on cores 7 to 13, started 900 s later. The used memory over
the machine, sampled every 30 s, peaked at 30.8 GB. One short clock
trial of revision C ran on cores 12 to 14 in the run's first quarter
hour.

The rebuilt DEFs have the following MD5 sums. Those of the six earlier
levels equal release 1.5's (run R16), and revision C's equals run C2's.

===============  ====================================
Level            DEF MD5
===============  ====================================
A                ``cd166f780ad5cd180a55fab2ee6d9e91``
B                ``031c36de6f7ff5d1f043d174306a4e96``
A1               ``f42686214b193ac1b23b2d80d934e874``
B1               ``c9432758497de0974d60327452a442ea``
100 MHz          ``e7d658c87e46a2b977086b7fda452c3f``
B at 100 MHz     ``e47ed1ceb1e5a0eb10aafd45b19ca998``
C                ``753cb5699add4870d3b28c1333464439``
===============  ====================================

2 Verdicts
==========

The following table gives the verdicts.

=============  ==============================  ==============  ==============  ======  ======
Level          Verdict                         Setup, ss (ns)  Hold, ff (ns)   DRC     LVS
                                                                               (s)     (s)
=============  ==============================  ==============  ==============  ======  ======
A              ``SIGNOFF PASS``, 30 passed     +0.78043        +0.121782       1,131   628
B              ``SIGNOFF PASS``, 31 passed     +0.752832       +0.120494       1,129   648
A1             ``SIGNOFF FAIL``, 30 passed;    +0.606381       +0.121785       1,124   645
               failed: electrical
B1             ``SIGNOFF FAIL``, 30 passed;    +0.608165       +0.120494       1,190   685
               failed: electrical
100 MHz        ``SIGNOFF PASS``, 31 passed     +0.171442       +0.08985        1,239   682
B at 100 MHz   ``SIGNOFF PASS``, 31 passed     +0.164519       +0.089819       1,573   830
C              ``SIGNOFF PASS``, 30 passed     +0.432499       +0.124551       1,222   668
=============  ==============================  ==============  ==============  ======  ======

Every level passed its ``lock`` check, and every ``record`` check found
the figures within their bounds of ``runs/signoff.csv``, revision C's as
run C2 wrote them. A1 and B1 fail only on the slew item of the occupancy
tap, which is open in ``signoff/pending`` and which ``--release`` does
not allow. The excerpt below is from the run's log, with the reasons of
the open rows cut short.

.. code-block:: text

   SIGNOFF PASS defect_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
           fail slew/func/ss_100C_1v60: 2 pins over; worst spare_c03_buf_2_0/A 0.8101 ns
           (at most 0.75), _19975_/Y 0.8101 ns (at most 0.75) [open: 0.810 ns ...]
   SIGNOFF FAIL defect_detector_a1 (not signed off): 30 passed; failed: electrical; ...
   SIGNOFF FAIL defect_detector_b1 (not signed off): 30 passed; failed: electrical; ...
   SIGNOFF PASS defect_detector_100mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb_100mhz: 31 passed; not applicable: rebuilt, levels, faults

3 Own checks
============

Every level's own checks passed: the scan shift through all eight
chains, reset from unknown on the routed netlist, the clock figures at
each corner, the floorplan or pin checks, the ECO checks of B and both
100 MHz levels, and the spare checks. On revision C the spare check
passed with the reach rule and failed, as it must, on the damaged copy:

.. code-block:: text

   spares-check: 6_final.odb, 1353 spares in 29 clusters and 414 single buffers, pass
   spares-check: 6_final.odb, 1353 spares in 29 clusters and 414 single buffers, FAIL (22 findings)
   flow-spares-reach-fault: the check failed on _22384_ and on the removed buffers

The ``make[4]: *** flow-spares Error 1`` line in the log belongs to that
expected failure. The clock figures at ss equal those of the earlier
runs: 3.399 and 3.400 ns for A and B, 3.303 ns for both 100 MHz levels
and 3.475 ns for revision C.

4 Not run
=========

The views were not rebuilt in R17; those of revision C come from run
C2's database, whose DEF R17 reproduced. The views of the other levels
stand as in release 1.5.
