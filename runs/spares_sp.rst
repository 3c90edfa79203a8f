.. ------------------------------------------------------------------
.. spares_sp.rst : spare-cell trial builds SP1 to SP4
.. ------------------------------------------------------------------

=====================================
SP1 to SP4: Spare-Cell Trial Builds
=====================================

1 What ran
==========

Four builds took revision A from synthesis to GDS with the spare stage
of ``flow/spare_cells.tcl``, each followed by ``make flow-spares`` and
``make flow-clock`` on parasitics extracted as sign-off extracts them.
The stage inserts the spares at the entry of repair, on the database of
global placement, which is the same in every build, so the builds
differ only from that stage on. Each full build took about 1.5 minutes
on 8 threads. SP4's layout is the one signed off in R10.

2 Builds
========

The following table gives each build and what it decided.

=====  ============================  ==============  ============  ====================================
Build  Spares                        clk, ss (ns)    Spare check   Result
                                     insertion,
                                     skew
=====  ============================  ==============  ============  ====================================
SP1    422: 338 gates, 26 ties,      not measured    fail, 58      power recovery had downsized every
       58 ``dfrtp_2`` (52 clk in                     findings      spare flip-flop to ``dfrtp_1``;
       all 26 clusters, 6 reg_clk)                                 spare flops become drive 1
SP2    as SP1, ``dfrtp_1``           3.504, 0.506    pass          insertion over 3.5 ns; the spares
                                                                   had moved the trunk's tap groups
SP3    412: no clk flops in the 5    3.390, 0.473    pass          within limits; spares join the
       clusters beyond 2.5 mm                                      nearest group after grouping
SP4    490: after review, scan       3.399, 0.507    pass          own checks pass; signed off (R10)
       flip-flops, two MUX2 and two
       diodes a cluster
=====  ============================  ==============  ============  ====================================

3 Findings
==========

In SP2, the latest branch of ``clk`` at ss ended at 3.504 ns, 0.16 ns
above its end in the build without spares (3.341 ns on the layout
tool's extraction, 3.381 ns on sign-off's). The tap groups of the trunk
are formed by k-means over every sink of the clock, so 52 spare
flip-flops up to 3.28 mm from the clock pin moved every group's centre,
and the balance that followed ended on a later branch. In SP3 the trunk
groups the design's own sinks as before and adds each spare flip-flop to
the nearest group, and no cluster beyond 2.5 mm of the clock pin holds
a ``clk`` flip-flop, as section 8 of the specification asks of every
clk-domain cluster.

SP3's database went through a whole sign-off run, which was stopped
during its DRC check once the review had changed the mix. The 27 checks
that had ended all passed, among them ``equiv``, ``rtl``, ``lvs``,
``structure``, ``gatesim``, ``clocks`` and ``slack``, so spares with
tied inputs and unconnected outputs needed no entry in the sign-off
configuration. A run of ``slack``, ``electrical`` and ``clocks`` alone
gave +0.592 ns of setup and +0.117 ns of hold.

SP4 reproduced byte for byte as the layout of ``build/flow`` (the same
DEF), and its own checks passed: scan shift through all eight chains
with the 48 spare flip-flops outside them, the floorplan check with
6,521 flops on the chains, and the spare check with all 490 spares in
place.
