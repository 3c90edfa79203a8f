.. ------------------------------------------------------------------
.. signoff_r10.rst : release 1.1 sign-off of both revisions
.. ------------------------------------------------------------------

=========================================================
R10 and B4: Release 1.1, Spare Cells in Both Revisions
=========================================================

1 What ran
==========

The layout of build SP4 (``runs/spares_sp.rst``), rebuilt in the
project's build folder from commit 0d59ae7, carries 490 spare cells in
26 clusters. R10 was the whole sign-off of
``signoff/defect_detector.toml`` with ``--record`` on it (21 minutes 34
seconds). Revision B's ECO was then run on R10's routed database, and
B4 was the whole sign-off of ``signoff/defect_detector_revb.toml`` with
``--record`` (22 minutes 21 seconds). A run without ``--record`` on the same layout
(at the same commit) had failed only its ``record`` check, since the
cell area (431,784 against 421,164 um2) and the setup slack (+0.780
against +0.316 ns) had moved beyond the recorded figures' bounds.

2 Own checks
============

The own checks passed on both databases: scan shift through all eight
chains (914 x 7 and 123 flops, the 48 spare flip-flops outside them),
reset from unknown on the routed netlist, the clock figures at three
corners, the floorplan check (6,521 flops, all on a chain), the spare
check, and for revision B the pin move, its timing at three corners in
both modes, its budgets and its touched-cell count. The following lines
come from their logs, revision A first.

::

    scan_shift_tb: PASS, 8 chains
    reset_xcheck_tb: PASS
    clock clk      ss_100C_1v60  sinks  6460  insertion 3.399 ns (limit 3.50)  skew 0.507 ns (limit 0.60)  pass
    clock reg_clk  ss_100C_1v60  sinks   129  insertion 3.113 ns (limit 3.50)  skew 0.017 ns (limit 0.60)  pass
    check_floorplan: all passed
    spares-check: 6_final.odb, 490 spares in 26 clusters, pass

    cells_added 72
    cells_removed 231
    cells_resized 0
    cells_moved 66
    verdict pass
    eco_check: all passed
    timing func  ss_100C_1v60  setup wns    0.707 ns  tns     0.000 ns  pass
    timing func  ff_n40C_1v95  hold  wns    0.118 ns  tns     0.000 ns  pass
    budgets: all groups at their budgets
    spares-check: 6_final.odb, 490 spares in 26 clusters, pass
    scan_shift_tb: PASS, 8 chains
    reset_xcheck_tb: PASS

``make flow-spares-fault`` copied revision A's database, lost one tie,
resized one spare, removed one and put one spare flip-flop on the clock
pin's net, and the check failed on each::

    FAIL spare_c05_nand2_2_0/A: tied to ' ', not spare_c05_tie LO
    FAIL spare_c10_inv_2_1: resized from sky130_fd_sc_hd__inv_2 to sky130_fd_sc_hd__inv_1
    FAIL spare_c10_inv_2_1: not dont_touch
    FAIL spare_c17_clk_flop_1: on the clk pin's net, not on its tree
    FAIL spare_c20_xor2_2_0: removed

3 Sign-off of revision A (R10)
==============================

The command ended::

    PASS  drc          3 of 3 items passed, 1286 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS defect_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``equiv`` and ``rtl`` checks passed with the spares present, with no
entry for them in the configuration. The ``rtl`` check rests 918 of
20,251 compare points on random simulation. The global router ended
with 27 tracks over its adjusted capacity on 25 edges (11 on 10 edges in
R7, before the spares), all with free tracks, the tightest at the mouth
of the channel between ``u_row4`` and ``u_row5``. Detailed routing was
clean. The worst setup path (func, ss) and the worst hold path (ff,
both modes alike) were these::

    u_noise_estimator.group_zero9 -> u_noise_estimator.group_slot[2].group_column[15]   0.7804   slack (MET)
    u_resampler.prev_low_s3[14] -> u_resampler.prev_arc_s4[17]                            0.1218   slack (MET)

``signoff run --only slack`` with revision B's budgets on the same
database gave +0.645 ns at ss in ``func``, on ``evt_ready``, which is
then the worst path of the design.

4 Sign-off of revision B (B4)
=============================

B4 ended in ``SIGNOFF PASS`` with 30 checks passed. The ``frozen``
check held all six of its items (revision A's logic, clock tree,
macros, outline and the pins other than the event bus), ``drc`` reported
no violation, and ``goals`` met all four of its items, among them the
touched-cell count of 72 cells added and none resized against 1,000,
and 66 moved against 2,000. The worst setup path (func, ss) and the
worst hold path (ff) were these::

    evt_ready -> u_event_fifo.evt_data[6]                 0.7528   slack (MET)
    reg_wdata[14] -> u_reg_bridge.wdata_pin[14]           0.1205   slack (MET)

The event bus's ready input is revision B's worst setup path, at the
new receiver's 6.1 ns budget, as it was revision A's margin for it.

5 Figures before and after
==========================

The following table compares release 1.0 (R7 and B3) with release 1.1
(R10 and B4). Clock figures come from ``make flow-clock`` and ``make
eco-clock``, on the layout tool's extraction in release 1.0 and on
sign-off's in release 1.1; release 1.0's on sign-off's extraction are
given in brackets (run X1). Sign-off's figures come from its reports.

========================================  ====================  ====================
Figure                                    Release 1.0 (R7, B3)  Release 1.1 (R10,
                                                                B4)
========================================  ====================  ====================
Setup, func, ss, revision A (ns)          +0.316                +0.780
Setup, func, ss, revision B (ns)          +0.315                +0.753
Hold, ff, revision A (ns)                 +0.113                +0.122
Hold, ff, revision B (ns)                 +0.112                +0.120
Cell area, revision A (um2)               421,164               431,784
Cell area, revision B (um2)               420,404               431,003
Power, workload, tt (mW)                  157.7                 158.6
Wire length, revision A (um)              2,431,540             2,436,040
Cells touched by revision B's ECO         71                    72
clk insertion, ss (ns)                    3.341 (3.381)         3.399
clk skew, ss (ns)                         0.416 (0.454)         0.507
Port register skew of clk (sign-off, ns)  0.194                 0.295
========================================  ====================  ====================

6 Result
========

Both revisions are signed off with the spare cells in place, and every
target of release 1.0 still holds. Setup slack rose by 0.46 ns, since
repair and placement after the spare stage found a different layout of
the same netlist, and hold moved by a few picoseconds. The clock of
``clk`` at ss took 18 ps more insertion and 53 ps more skew than release
1.0 on sign-off's extraction, 0.101 ns and 0.093 ns inside their
limits. The port registers of ``clk`` spread 0.295 ns from the mean
(sign-off), against 0.194 ns in R7 and a 0.5 ns limit.
