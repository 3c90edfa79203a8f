.. ------------------------------------------------------------------
.. signoff_r18.rst : run R18, release 1.7, eight levels
.. ------------------------------------------------------------------

=============================================
Run R18: Release 1.7, Eight Levels
=============================================

1 Run
=====

Run R18 was ``make -j2 -O -k signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit bec4466, the release 1.7 build, with an empty
build folder. The clone stood beside the locked files, so each level's
``lock`` check compared them. The run started at 22:19:03 and ended at
00:54:20 the next day (155 minutes 17 seconds), with exit status 2: ``-k`` let every level run, A1 and B1
failed as expected, and revision D's memory clock check failed on its
listed miss (sections 2 and 3).

It built every level from its own inputs, one build at a time, under
the content keys of run K1, then signed off in two lanes: A, A1, the
grade and revision C on cores 0 to 6, and B, B1, revision B at 100 MHz
and revision D on cores 7 to 13, started 900 s later. The used memory
over the machine, sampled every 30 s, peaked at 32.2 GB.

The rebuilt DEFs have the following MD5 sums. Those of the seven
earlier levels equal release 1.6's (run R17), and revision D's equals
run D2's.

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
D                ``11238b21533708ed517a942700b78865``
===============  ====================================

2 Verdicts
==========

The following table gives the verdicts.

=============  ==============================  ==============  ==============  ======  ======
Level          Verdict                         Setup, ss (ns)  Hold, ff (ns)   DRC     LVS
                                                                               (s)     (s)
=============  ==============================  ==============  ==============  ======  ======
A              ``SIGNOFF PASS``, 30 passed     +0.78043        +0.121782       1,631   915
B              ``SIGNOFF PASS``, 31 passed     +0.752832       +0.120494       1,691   891
A1             ``SIGNOFF FAIL``, 30 passed;    +0.606381       +0.121785       1,935   1,017
               failed: electrical
B1             ``SIGNOFF FAIL``, 30 passed;    +0.608165       +0.120494       2,011   1,099
               failed: electrical
100 MHz        ``SIGNOFF PASS``, 31 passed     +0.171442       +0.08985        1,911   1,116
B at 100 MHz   ``SIGNOFF PASS``, 31 passed     +0.164519       +0.089819       1,819   939
C              ``SIGNOFF PASS``, 30 passed     +0.432499       +0.124551       1,470   891
D              ``SIGNOFF PASS``, 30 passed     +0.341077       +0.106347       1,432   684
=============  ==============================  ==============  ==============  ======  ======

Every level passed its ``lock`` check, and every ``record`` check found
the figures within their bounds of ``runs/signoff.csv``, revision D's
as run D2 wrote them, with the power goal at 127.65 mW. Revision C
passed against its locked limits with the new chain-7 entry. A1 and B1
fail only on the slew item of the occupancy tap, which is open in
``signoff/pending`` and which ``--release`` does not allow. The excerpt
below is from the run's log.

.. code-block:: text

   SIGNOFF PASS defect_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL defect_detector_a1 (not signed off): 30 passed; failed: electrical; ...
   SIGNOFF FAIL defect_detector_b1 (not signed off): 30 passed; failed: electrical; ...
   SIGNOFF PASS defect_detector_100mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb_100mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revd: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Own checks
============

Every own check of the seven earlier levels passed, as in R17. On
revision D every own check passed but the memory clock report, which
failed on ``u_row3``'s pin alone, trailing its earliest input register
by 0.018 ns at ss and 0.022 ns at ff, the listed miss of run D2. The
gate property proved and its broken copy failed, the RTL comparison
found the 16 memory clock pins as the only differences (its whole job
ends ``NOT-EQUIVALENT (exit 1)`` by design, and the job with those pins
cut passed), and the spare checks of C and D passed and failed on their
damaged copies. The ``make[4]: *** flow-spares Error 1`` lines belong to
those expected failures.

4 Not run
=========

The views were not rebuilt in R18; those of revision D come from run
D2's database, whose DEF R18 reproduced, and the others stand as in
release 1.6.
