.. ------------------------------------------------------------------
.. signoff_r14.rst : run R14, release 1.3, all four revisions
.. ------------------------------------------------------------------

=============================================
Run R14: Release 1.3, All Four Revisions
=============================================

1 Run
=====

Run R14 was ``make -j2 -O -k signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit 988e550, with an empty build folder. Commit 988e550
differs from the release build 6e6ba40 only in documents, run records
and the text of a ``signoff/pending`` row, so it builds the same
databases. The run started at 00:53:10 and ended at 01:52:35 (59 minutes
25 seconds), with exit status 2: ``-k`` let every level run, and A1 and
B1 failed as expected (section 2).

It built revision A from synthesis, revision B by its ECO and revisions
A1 and B1 by the metal stage, one build at a time. It then signed off in
two lanes: A then A1 on cores 0 to 6, and B then B1 on cores 7 to 13,
started 900 s later. The used memory over the machine, sampled every
30 s, peaked at 31.5 GB.

The rebuilt DEFs of A1 and B1 have the MD5 sums of run E2's
(``f42686214b193ac1b23b2d80d934e874`` and
``c9432758497de0974d60327452a442ea``). The layout pictures of A, B and
A1 equal ``doc/layout_routed.png``, ``doc/layout_revb.png`` and
``doc/layout_a1.png`` byte for byte.

2 Verdicts
==========

The following table gives the verdicts.

========  ==============================  ==============  ==============  ======  ======
Revision  Verdict                         Setup, ss (ns)  Hold, ff (ns)   DRC     LVS
                                                                          (s)     (s)
========  ==============================  ==============  ==============  ======  ======
A         ``SIGNOFF PASS``, 29 passed     +0.78043        +0.121782       1,301   743
B         ``SIGNOFF PASS``, 30 passed     +0.752832       +0.120494       1,235   702
A1        ``SIGNOFF FAIL``, 29 passed;    +0.606381       +0.121785       1,205   684
          failed: electrical
B1        ``SIGNOFF FAIL``, 29 passed;    +0.608165       +0.120494       1,129   632
          failed: electrical
========  ==============================  ==============  ==============  ======  ======

A1 and B1 fail only on the slew item of the occupancy tap. That item
is open in ``signoff/pending``, and ``--release`` allows no open item.
The excerpt below is from the run's log, with the reasons cut short.

.. code-block:: text

   SIGNOFF PASS defect_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   FAIL  electrical   17 of 19 items passed, 180 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst spare_c03_buf_2_0/A 0.8101 ns
           (at most 0.75), _19975_/Y 0.8101 ns (at most 0.75) [open: 0.810 ns ...]
           fail slew/shift/ss_100C_1v60: 2 pins over; ... 0.8101 ns ...
   SIGNOFF FAIL defect_detector_a1 (not signed off): 29 passed; failed: electrical;
           not applicable: lock, rebuilt, levels, faults
   FAIL  electrical   17 of 19 items passed, 174 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst spare_c03_buf_2_0/A 0.8142 ns
           (at most 0.75), _19975_/Y 0.8142 ns (at most 0.75) [open: 0.814 ns ...]
   SIGNOFF FAIL defect_detector_b1 (not signed off): 29 passed; failed: electrical;
           not applicable: lock, rebuilt, levels, faults

A1 and B1 pass every other check. This includes:

* ``slack``: 45 of 45, with setup and hold met in both modes at ss, tt
  and ff;
* ``gatesim``: 24 of 24, the patched bench on the synthesized and the
  routed netlists, whose ``fifo_full`` run holds the bump trials of
  finding 39;
* ``frozen``: 14 of 14;
* ``goals``: 6 of 6, with 0 cells added, removed, moved or resized;
* ``clocks``, ``equiv``, ``drc``, ``lvs``, ``antenna`` and ``ir``;
* ``record``: 17 of 17, since the figures equal ``runs/signoff.csv``.

The bump trials of finding 39 are the last part of the bench run
``fifo_full`` and not a run of their own, since the design check allows
twelve runs and the bench has twelve. B1 has now had its whole sign-off
in one run.

The following table gives the slacks that the sign-off reports for
each mode and corner (ns).

=====================  ==========  ==========  ==========  ==========
Mode, corner           A1 setup    A1 hold     B1 setup    B1 hold
=====================  ==========  ==========  ==========  ==========
func, ss_100C_1v60     +0.606      +0.458      +0.608      +0.458
func, tt_025C_1v80     +3.664      +0.225      +2.625      +0.225
func, ff_n40C_1v95     +4.104      +0.122      +3.353      +0.120
shift, ss_100C_1v60    +13.785     +0.479      +13.312     +0.476
shift, tt_025C_1v80    +16.576     +0.235      +16.320     +0.231
shift, ff_n40C_1v95    +17.746     +0.122      +17.571     +0.120
=====================  ==========  ==========  ==========  ==========

3 Own checks
============

Every own check passed on all four databases:

* Scan shift: 0 wrong bits on all eight chains, with 915 flops on chain
  4 of A1 and B1.
* Reset from unknown on each routed netlist.
* Spare check: A1 and B1 have 490 spares in 26 clusters, with the 20
  used ones left out.
* Function check: 6,522 of 6,522 registers of A1 and of B1 match the
  patched synthesis.
* Revision B's budgets, met on B and B1.

The clock figures (ns, insertion and skew) were:

=========  ============  ============  ============  ============
Clock      A             B             A1            B1
=========  ============  ============  ============  ============
clk, ss    3.399, 0.507  3.400, 0.507  3.399, 0.501  3.400, 0.502
clk, tt    1.946, 0.333  1.946, 0.334  1.946, 0.333  1.946, 0.334
clk, ff    1.302, 0.220  1.302, 0.220  1.302, 0.218  1.302, 0.219
reg_clk,   3.113, 0.017  3.113, 0.017  3.113, 0.017  3.113, 0.017
ss
=========  ============  ============  ============  ============

At tt and ff, ``reg_clk`` gave 1.760 and 0.012 ns, and 1.179 and
0.009 ns, on each revision.

4 Against release 1.2
=====================

The following table compares A1 and B1 at release 1.2 (run E1; run D1
for B1's DRC and LVS) with R14.

===========================  =============  =============  =============  =============
Figure                       A1, E1         A1, R14        B1, E1         B1, R14
===========================  =============  =============  =============  =============
Slew of the occupancy tap    0.995          0.810          1.002          0.814
at ss (ns)
Setup, func, ss (ns)         +0.780         +0.606         +0.750         +0.608
Hold, ff (ns)                +0.122         +0.122         +0.120         +0.120
Spares used                  19             20             19             20
Nets rerouted                42             43             42             44
Whole sign-off               FAIL in R12    FAIL           not run        FAIL
                             (electrical,   (electrical)                  (electrical)
                             record)
===========================  =============  =============  =============  =============
