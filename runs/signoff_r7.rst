.. ------------------------------------------------------------------
.. signoff_r7.rst : updated limits and the clock skew margin
.. ------------------------------------------------------------------

==========================================================
R7: Revision A Under the Updated Limits, with Less Skew
==========================================================

1 Limits
========

At RTL freeze the limits gained the outline as a goal (die area at most
8,630,000 um2, the bounding box of the L at 45% starting utilization)
and the cell ceiling fell to 48,000, twice the corrected planned size of
about 24,000 cells (run S1). The project's limits file was copied from
the locked one, and the specification and README state the new size.

2 Skew of clk at ss
===================

2.1 Cause
---------

In R6 the skew of ``clk`` at ss was 0.558 ns against 0.6 ns, set by a
memory clock pin at 2.659 ns and a kernel register at 3.218 ns. The new
script ``flow/clock_branches.tcl`` (``make flow-clock-branches``) lists
the sinks below each chain of the trunk on sign-off's extraction. The
earliest and latest chains of R6 were these::

    last repeater     x um    y um pads reps  end ns sinks mem  first   last levels
    clk_trunk_21_1  2115.5   709.9    3    2   2.784   239   0  3.205  3.218  1
    clk_trunk_30_1  2903.5   696.3    0    2   1.408   278   4  2.659  2.767  4

The balance script pads each chain to the latest one on placement
parasitics, right after the tree is built. Its log shows where it
stopped::

    clock balance: pad delays 0.929 0.583 0.436 0.257 0.252 0.251 0.243 ns
    clock balance: round 4, branches end 2.925 to 3.115 ns, 0 padded, 0 resized

The shortest pad adds 0.243 ns at ss, and a pad was taken only where it
ended within 0.04 ns past the latest chain, so gaps up to about 0.2 ns
stayed open. Chain 30 (the noise memories and the noise estimator, four
levels below its tap and no pad) ended 0.17 ns before the latest chain.
After routing, extraction moved each chain's end by -0.18 to +0.09 ns
against the placement estimate. Chains with several pads came out later
(chain 21 by 0.09 ns) and chain 30, with a long trunk wire and a deep
tree below its tap, came out 0.18 ns earlier. The open gap and the drift
added up in the same direction at the two ends.

R2 was rebuilt from its commit to see what changed. Its balance stopped
at the same kind of gap (2.871 to 3.068 ns, 0.197 ns), and after routing
its chains ended between 2.797 and 3.146 ns, with skew 0.434 ns. Closing
the port paths at revision B's budgets (R3 and R4) moved the registers
and so the tap groups. The largest open gap then fell on the chain that
drifted most, which raised the skew to 0.558 ns and the port-register
spread from 0.159 to 0.278 ns.

2.2 Fix
-------

Two changes were made in ``flow/clock_balance.tcl``, both at the gap
that the balance leaves.

1. A pad is chosen by the end nearest the latest chain, also past it,
   as long as it halves the gap at least. A gap of 0.12 to 0.2 ns then
   takes the shortest pad, which ends at most about 0.12 ns late.
2. Where no pad fits, any repeater of the chain may be made smaller
   (clkbuf_8 or clkbuf_4), not just the first one, choosing the one that
   ends nearest the latest chain without passing it.

The first change alone lowered the skew at ss to 0.536 ns on a trial
build, and both together to 0.416 ns. The balance now ends at 3.113 to
3.250 ns (0.137 ns) on placement parasitics. The drift after routing is
unchanged, so it is left as the remaining part of the skew. Insertion
grew by 0.12 ns at ss, because the latest chain now sets a later target.

3 What ran
==========

R7 was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
342bf55, which rebuilt the layout and ran the own checks and the whole
sign-off command with ``--record`` (29 minutes 25 seconds). The own
checks passed: scan shift through all eight chains (914 x 7 and 123
flops), reset from unknown on the routed netlist, the clock figures at
three corners, and the floorplan check. The command ended::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS defect_detector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The goals are the pixel rate (90.001, at least 90) and the die area
(8.6286e+06 um2, at most 8.63e+06). The lock check is not applicable in
a clone without the locked files' source. The ``rtl`` check now rests
917 of 20,251 compare points on random simulation (925 in R6).

The worst setup path (func, ss) and the worst hold path (ff) were these::

    u_kernel_bump.coef[72] -> u_kernel_bump.row_offset[2].col_offset[1].part_high[13]   0.3161   slack (MET)
    reg_wdata[7] -> u_reg_bridge.wdata_pin[7]                                         0.1129   slack (MET)

Before sign-off, ``signoff run --only slack`` with revision B's budgets
on the same database gave +0.208 ns at ss in ``func``, on
``evt_ready`` to ``u_event_fifo.evt_data[63]``, whose register's clock
arrives 0.33 ns before the reference register's.

4 Figures before and after
==========================

The following table compares R6 with R7. Clock figures come from
``make flow-clock`` in each run, sign-off's from its report.

========================================  ===============  ===============
Figure                                    R6               R7
========================================  ===============  ===============
Insertion, skew of ``clk``, ss (ns)       3.218, 0.558     3.341, 0.416
Insertion, skew of ``clk``, tt (ns)       1.826, 0.347     1.893, 0.268
Insertion, skew of ``clk``, ff (ns)       1.225, 0.234     1.267, 0.187
Insertion, skew of ``reg_clk``, ss (ns)   2.775, 0.008     2.913, 0.008
Port register skew, ``clk``, ss (ns)      0.278            0.194
Sign-off clock skew, registers (ns)       -                0.380
Setup slack, sign-off (ns)                +0.337           +0.316
Hold slack, sign-off, ff (ns)             +0.124           +0.113
``evt_ready`` at 6.1 ns, ss (ns)          +0.35 (own STA)  +0.208 (sign-off)
Cell area (um2)                           419,659          421,164
Wire length (um)                          2,428,560        2,431,537
Power, workload, tt (mW)                  157.83           157.75
Static IR drop, VPWR and VGND (%)         0.112, 0.054     0.117, 0.054
Die area (um2)                            8,628,563        8,628,563
DRC, LVS, antennas                        0, clean, 0      0, clean, 0
========================================  ===============  ===============

5 Result
========

Revision A is signed off under the updated limits with the skew of
``clk`` at 0.416 ns at ss, 0.184 ns inside its limit, and insertion at
3.341 ns, 0.159 ns inside its limit. Hold and the port paths at revision
B's budgets stay met. The tree of R7 is the one that revision B freezes.
The drift between placement and extracted parasitics is not corrected by
the balance, and the two figures of ``evt_ready`` at 6.1 ns come from
different timers, so they are not compared as a loss.
