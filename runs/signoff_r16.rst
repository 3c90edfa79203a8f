.. ------------------------------------------------------------------
.. signoff_r16.rst : run R16, release 1.5, six levels
.. ------------------------------------------------------------------

=============================================
Run R16: Release 1.5, Six Levels
=============================================

1 Run
=====

Run R16 was ``make -j2 -O -k signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit 4233d98, the release 1.5 build, with an empty
build folder. The clone stood beside the locked files, so each level's
``lock`` check compared them. The run started at 07:25:52 and ended at
08:45:19 (79 minutes 27 seconds), with exit status 2: ``-k`` let every
level run, and A1 and B1 failed as expected (section 2).

It built revision A from synthesis, revision B by its ECO, revisions A1
and B1 by the metal stage, the 100 MHz grade from its own synthesis and
revision B at 100 MHz by the ECO on the grade, one build at a time. It
then signed off in two lanes: A, A1 and the grade on cores 0 to 6, and
B, B1 and revision B at 100 MHz on cores 7 to 13, started 900 s later.
The used memory over the machine, sampled every 30 s, peaked at
30.7 GB.

The rebuilt DEFs have the following MD5 sums. Those of A, B, A1 and B1
equal releases 1.3's and 1.4's (runs R14, R15), the grade's equals runs
G3 and G4, and the level's equals run H1.

===============  ====================================
Level            DEF MD5
===============  ====================================
A                ``cd166f780ad5cd180a55fab2ee6d9e91``
B                ``031c36de6f7ff5d1f043d174306a4e96``
A1               ``f42686214b193ac1b23b2d80d934e874``
B1               ``c9432758497de0974d60327452a442ea``
100 MHz          ``e7d658c87e46a2b977086b7fda452c3f``
B at 100 MHz     ``e47ed1ceb1e5a0eb10aafd45b19ca998``
===============  ====================================

The layout pictures of the grade and of revision B at 100 MHz equal
``doc/layout_100mhz.png`` and ``doc/layout_revb_100mhz.png`` byte for
byte.

2 Verdicts
==========

The following table gives the verdicts.

=============  ==============================  ==============  ==============  ======  ======
Level          Verdict                         Setup, ss (ns)  Hold, ff (ns)   DRC     LVS
                                                                               (s)     (s)
=============  ==============================  ==============  ==============  ======  ======
A              ``SIGNOFF PASS``, 30 passed     +0.78043        +0.121782       1,175   653
B              ``SIGNOFF PASS``, 31 passed     +0.752832       +0.120494       1,175   656
A1             ``SIGNOFF FAIL``, 30 passed;    +0.606381       +0.121785       1,181   646
               failed: electrical
B1             ``SIGNOFF FAIL``, 30 passed;    +0.608165       +0.120494       1,114   656
               failed: electrical
100 MHz        ``SIGNOFF PASS``, 31 passed     +0.171442       +0.08985        1,109   642
B at 100 MHz   ``SIGNOFF PASS``, 31 passed     +0.164519       +0.089819       1,151   641
=============  ==============================  ==============  ==============  ======  ======

Every level passed its ``lock`` check, and every ``record`` check found
the figures within its bounds of ``runs/signoff.csv``: those of A to B1
as in R15, the grade's as run G4 wrote them and the level's as run H1
wrote them. A1 and B1 fail only on the slew item of the occupancy tap,
which is open in ``signoff/pending`` and which ``--release`` does not
allow. The excerpt below is from the run's log, with the reasons of the
open rows cut short.

.. code-block:: text

   SIGNOFF PASS defect_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
           fail slew/func/ss_100C_1v60: 2 pins over; worst spare_c03_buf_2_0/A 0.8101 ns
           (at most 0.75), _19975_/Y 0.8101 ns (at most 0.75) [open: 0.810 ns ...]
   SIGNOFF FAIL defect_detector_a1 (not signed off): 30 passed; failed: electrical; ...
           fail slew/func/ss_100C_1v60: 2 pins over; worst spare_c03_buf_2_0/A 0.8142 ns
           (at most 0.75), _19975_/Y 0.8142 ns (at most 0.75) [open: 0.814 ns ...]
   SIGNOFF FAIL defect_detector_b1 (not signed off): 30 passed; failed: electrical; ...
   SIGNOFF PASS defect_detector_100mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb_100mhz: 31 passed; not applicable: rebuilt, levels, faults

The level's goals counted 66 cells touched and 66 moved, and its power
was 175.4 mW, as in H1.

3 Own checks
============

Every own check passed on all six databases:

* scan shift: 0 wrong bits on all eight chains of each level;
* reset from unknown on each routed netlist;
* floorplan check of A and of the grade, pin check of B and of revision
  B at 100 MHz, spare check of all six (490 spares in 26 clusters);
* revision B's timing on B and on revision B at 100 MHz, and revision
  B's budgets on B, B1 and revision B at 100 MHz;
* function check of A1 and B1, 6,522 of 6,522 registers;
* the grade's synthesized netlist proved equal to the RTL.

The clock figures (ns, insertion and skew) were the following.

============  ============  ============  ============  ============  ============  ============
Clock         A             B             A1            B1            100 MHz       B, 100 MHz
============  ============  ============  ============  ============  ============  ============
clk, ss       3.399, 0.507  3.400, 0.507  3.399, 0.501  3.400, 0.502  3.303, 0.362  3.303, 0.362
clk, tt       1.946, 0.333  1.946, 0.334  1.946, 0.333  1.946, 0.334  1.885, 0.236  1.885, 0.236
clk, ff       1.302, 0.220  1.302, 0.220  1.302, 0.218  1.302, 0.219  1.269, 0.164  1.269, 0.164
reg_clk, ss   3.113         3.113         3.113         3.113         3.072         3.072
============  ============  ============  ============  ============  ============  ============

4 Not run
=========

The hand-off views are not part of ``make signoff``. Those of both 100
MHz levels were built and checked beside runs G4 and H1 on the same
DEFs (integration notes, sections 11.1 and 11.3). ``make ci`` is not
part of this run.
