.. ------------------------------------------------------------------
.. signoff_r8.rst : release 1.0, both revisions from a clean clone
.. ------------------------------------------------------------------

=====================================================
R8: Release 1.0, Both Revisions from a Clean Clone
=====================================================

1 What ran
==========

R8 was ``make signoff`` on a fresh clone of commit e6bbafb, the release
commit. It synthesized the RTL, built revision A's layout to GDS, ran the
own checks on it and its whole sign-off, then ran revision B's ECO on
revision A's routed database, the own checks on revision B and its whole
sign-off. It took 57 minutes 2 seconds and ended with status 0. R9 then
ran revision A's sign-off with ``--release`` on the same layout, and B3
had run revision B's with ``--release`` at commit 26a04e4, whose design,
constraints, scripts and configurations are those of the release commit.

2 Own checks
============

The own checks passed on both databases. The following lines come from
the run's log, revision A first.

::

    scan_shift_tb: PASS, 8 chains
    reset_xcheck_tb: PASS
    clock clk      ss_100C_1v60  sinks  6418  insertion 3.341 ns (limit 3.50)  skew 0.416 ns (limit 0.60)  pass
    check_floorplan: all passed

    cells_added 71
    cells_removed 234
    cells_resized 0
    cells_moved 66
    verdict pass
    scan_shift_tb: PASS, 8 chains
    reset_xcheck_tb: PASS
    clock clk      ss_100C_1v60  sinks  6418  insertion 3.342 ns (limit 3.50)  skew 0.417 ns (limit 0.60)  pass
    eco_check: all passed
    timing func  ss_100C_1v60  setup wns    0.125 ns  tns     0.000 ns  pass
    timing func  ff_n40C_1v95  hold  wns    0.105 ns  tns     0.000 ns  pass
    budgets: all groups at their budgets

3 Sign-off
==========

Both levels ended in ``SIGNOFF PASS``::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS defect_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 248 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS defect_detector_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures equal those of R7 (revision A) and B3 (revision B): setup
+0.316 and +0.315 ns, hold +0.113 and +0.112 ns, 71 cells added, none
resized and 66 moved. The lock check is not applicable in the clone,
which has no locked files beside it. It passed in B3 and R9, which ran
in the project's own checkout.

4 Release runs
==============

The following table gives the verdicts of ``signoff run ... --release``.

=======================  ========  ==========  ===========================================================
Configuration            Run       Commit      Verdict
=======================  ========  ==========  ===========================================================
defect_detector          R9        8bcd797     SIGNOFF PASS, 30 passed; N/A frozen, rebuilt, levels, faults
defect_detector_revb     B3        26a04e4     SIGNOFF PASS, 31 passed; N/A rebuilt, levels, faults
=======================  ========  ==========  ===========================================================

5 Hand-off views
================

``make views`` and ``make views-check`` ran on the databases of R7 and
B2 at commit 26a04e4, which the release rebuilt unchanged. Each hand-off
SDC was read in a plain OpenSTA session on its revision's view netlist
and SPEF, at ss and ff in both modes, and every session passed with no
unmatched object and no unconstrained endpoint
(``doc/integration.rst``, section 2.3). The views of R8's own clone were
not built.

6 Not run
=========

The equivalence checker's proof of the routed netlists against the RTL
(``make equivalence-final``) gives no answer and was not part of the
run. ``make mutant-proofs`` and ``make mutant-controls`` ran at commit
97d950f on the same RTL.
