.. ------------------------------------------------------------------
.. signoff_r12.rst : run R12, release 1.2 from a fresh clone
.. ------------------------------------------------------------------

=============================================
Run R12: Release 1.2 from a Fresh Clone
=============================================

1 Run
=====

Run R12 was ``make -k signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of the release commit 0127ff3, with an empty build folder, started at
18:04. ``-k`` lets a failed verdict of one revision leave the others to
run. It rebuilt revision A from synthesis, revision B by its ECO, and
metal revisions A1 and B1 by the metal stage, then ran each revision's
own checks and whole sign-off in turn: A, B, A1, B1. It was stopped
after A1's verdict, before B1's whole sign-off had run, because that
would have ended after the session's time. B1's checks come from runs
E1 and D1 (section 4).

The rebuilt DEFs of A and B equal those of R11 (compared without the
date line), and their pictures equal the committed ones byte for byte.
The A1 DEF equals that of run E1.

2 Verdicts
==========

The following table gives the verdicts.

========  ========================  =====================================================
Revision  Verdict                   Sign-off figures
========  ========================  =====================================================
A         ``SIGNOFF PASS``, 29      setup +0.78043 ns, hold +0.12178 ns, as R10 and R11
          passed
B         ``SIGNOFF PASS``, 30      setup +0.75283 ns, hold +0.12049 ns, 72 cells added,
          passed                    as B4 and R11
A1        ``SIGNOFF FAIL``, 28      setup +0.78043 ns, hold +0.12158 ns; failed:
          passed                    electrical (the open slew item, which ``--release``
                                    does not allow) and record
B1        not run in R12            see section 4
========  ========================  =====================================================

.. code-block:: text

   SIGNOFF PASS defect_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst spare_c03_buf_4_0/A 0.9946 ns
           (at most 0.75), _19975_/Y 0.9946 ns (at most 0.75) [open: ...]
   PASS  frozen       14 of 14     PASS  lvs  10 of 10     PASS  drc  3 of 3 (2,890 s)
   PASS  goals        6 of 6
   FAIL  record       15 of 16 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): rerouted_nets
   SIGNOFF FAIL defect_detector_a1 (not signed off): 28 passed; failed: electrical, record

3 Own checks
============

Every own check passed on A, B and A1: scan shift with 0 wrong bits on
all eight chains (914 on chains 0 to 6 of A and B, 915 on chain 4 of
A1), reset from unknown on each routed netlist, clock figures within
limits at ss, tt and ff (``clk`` 3.399 ns and 0.507 ns at ss in A, 3.399
and 0.502 ns in A1), the floorplan check (A), the pin move, timing and
budgets (B), the spare check on each, and the function check of A1
(6,522 of 6,522 registers equal to the patched synthesis).

4 Revision B1
=============

B1's DEF, built by ``make metal`` at commit 0127ff3 and again with the
router hook of commit bd32649 (equal), was checked in two partial
sign-off runs of ``signoff/defect_detector_b1.toml``: run E1 with the
function, logic, timing and layout groups (25 passed, electrical open
with the slew miss of 1.002 ns), and run D1 with ``--only
drc,lvs,project``. D1 passed DRC (3 of 3 items, 2,472 s) and LVS (10 of
10 items, 1,205 s). Its goals and record checks failed because that run
measured none of their figures. Run D2 (``--only frozen,goals,record
--record``) then passed B1's four goals of the change (0 cells added,
removed, moved and resized) and its frozen check again; the locked
goals on pixel rate and die area were measured in E1 (90.001 Mpixel/s,
8,628,563 um2) but not judged as goals there. B1 has therefore passed
every check but the slew item in separate runs on the same database,
and has had no whole sign-off.

5 Record
========

A1's record check failed because run E1 wrote the figures with
``--record`` but without the project group, so the goal figure
``rerouted_nets`` was not written. Run D2 (``--only
frozen,goals,record --record`` on A1 and B1) wrote it afterwards (42 on
each). R12 was not run again after D2.

6 Open
======

A1 and B1 are not signed off: ``--release`` allows no open item, and the
slew miss on the occupancy tap (``runs/metal_e1.rst``, section 8) stays
in ``signoff/pending``. B1's whole sign-off in one run was not made.
