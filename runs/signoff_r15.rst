.. ------------------------------------------------------------------
.. signoff_r15.rst : run R15, release 1.4, five levels
.. ------------------------------------------------------------------

=============================================
Run R15: Release 1.4, Five Levels
=============================================

1 Run
=====

Run R15 was ``make -j2 -O -k signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit 466432d, the release 1.4 build, with an empty
build folder. The clone stood beside the locked files, so each level's
``lock`` check compared them. The run started at 03:51:19 and ended at
05:08:21 (77 minutes 2 seconds), with exit status 2: ``-k`` let every
level run, and A1 and B1 failed as expected (section 2).

It built revision A from synthesis, revision B by its ECO, revisions A1
and B1 by the metal stage and the 100 MHz grade from its own synthesis,
one build at a time. It then signed off in two lanes: A, A1 and the
grade on cores 0 to 6, and B then B1 on cores 7 to 13, started 900 s
later. The used memory over the machine, sampled every 30 s, peaked at
31.5 GB.

The rebuilt DEFs have the following MD5 sums. Those of A, B, A1 and B1
equal release 1.3's (run R14), and the grade's equals runs G1 and G2.

========  ====================================
Level     DEF MD5
========  ====================================
A         ``cd166f780ad5cd180a55fab2ee6d9e91``
B         ``031c36de6f7ff5d1f043d174306a4e96``
A1        ``f42686214b193ac1b23b2d80d934e874``
B1        ``c9432758497de0974d60327452a442ea``
100 MHz   ``c59ee03a4a0cef8f663f9c851cc0cbcb``
========  ====================================

The layout pictures of A, B, A1 and the grade equal
``doc/layout_routed.png``, ``doc/layout_revb.png``,
``doc/layout_a1.png`` and ``doc/layout_100mhz.png`` byte for byte.

2 Verdicts
==========

The following table gives the verdicts.

========  ==============================  ==============  ==============  ======  ======
Level     Verdict                         Setup, ss (ns)  Hold, ff (ns)   DRC     LVS
                                                                          (s)     (s)
========  ==============================  ==============  ==============  ======  ======
A         ``SIGNOFF PASS``, 30 passed     +0.78043        +0.121782       1,369   724
B         ``SIGNOFF PASS``, 31 passed     +0.752832       +0.120494       1,464   876
A1        ``SIGNOFF FAIL``, 30 passed;    +0.606381       +0.121785       1,449   833
          failed: electrical
B1        ``SIGNOFF FAIL``, 30 passed;    +0.608165       +0.120494       1,359   823
          failed: electrical
100 MHz   ``SIGNOFF PASS``, 31 passed     +0.302989       +0.113873       1,359   758
========  ==============================  ==============  ==============  ======  ======

A, B, A1 and B1 each passed one check more than in R14, the ``lock``
check, which was not applicable there. A1 and B1 fail only on the slew item of the
occupancy tap, which is open in ``signoff/pending`` and which
``--release`` does not allow. The grade's ``record`` check found every
figure equal to run G2's. The excerpt below is from the run's log, with
the reasons of the open rows cut short.

.. code-block:: text

   SIGNOFF PASS defect_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  electrical   17 of 19 items passed, 301 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst spare_c03_buf_2_0/A 0.8101 ns
           (at most 0.75), _19975_/Y 0.8101 ns (at most 0.75) [open: 0.810 ns ...]
   SIGNOFF FAIL defect_detector_a1 (not signed off): 30 passed; failed: electrical;
           not applicable: rebuilt, levels, faults
   FAIL  electrical   17 of 19 items passed, 208 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst spare_c03_buf_2_0/A 0.8142 ns
           (at most 0.75), _19975_/Y 0.8142 ns (at most 0.75) [open: 0.814 ns ...]
   SIGNOFF FAIL defect_detector_b1 (not signed off): 30 passed; failed: electrical;
           not applicable: rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 235 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pixel_msps=100 synth_cells=24626 ... power_mw=176.66 period_ns=10
           setup_slack_ns=0.30299 hold_slack_ns=0.11387
   SIGNOFF PASS defect_detector_100mhz: 31 passed; not applicable: rebuilt, levels, faults

3 Own checks
============

Every own check passed on all five databases:

* scan shift: 0 wrong bits on all eight chains, with 915 flops on chain
  4 of A1 and B1;
* reset from unknown on each routed netlist;
* floorplan check of A and of the grade, pin move of B, spare check of
  all five (490 spares in 26 clusters, 20 used in A1 and B1);
* revision B's timing on B, and its budgets on B and B1;
* function check of A1 and B1, 6,522 of 6,522 registers;
* the grade's synthesized netlist proved equal to the RTL.

The clock figures (ns, insertion and skew) were the following.

============  ============  ============  ============  ============  ============
Clock         A             B             A1            B1            100 MHz
============  ============  ============  ============  ============  ============
clk, ss       3.399, 0.507  3.400, 0.507  3.399, 0.501  3.400, 0.502  3.334, 0.475
clk, tt       1.946, 0.333  1.946, 0.334  1.946, 0.333  1.946, 0.334  1.901, 0.295
clk, ff       1.302, 0.220  1.302, 0.220  1.302, 0.218  1.302, 0.219  1.281, 0.199
reg_clk, ss   3.113, 0.017  3.113, 0.017  3.113, 0.017  3.113, 0.017  3.044, 0.063
============  ============  ============  ============  ============  ============

4 Not run
=========

The hand-off views are not part of ``make signoff``. Those of the grade
were built and checked beside run G2 on the same DEF (integration notes,
section 11.1). ``make ci`` is not part of this run.
