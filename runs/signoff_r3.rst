.. ------------------------------------------------------------------
.. signoff_r3.rst : sign-off with revision B's port margin
.. ------------------------------------------------------------------

==================================================
R3 and R4: sign-off with revision B's port margin
==================================================

Cause
=====

The plan closes revision A's port paths with the margin that revision
B's budgets need, so that the ECO only moves pins and rebuffers. Static
timing of R2's routed database at ss, with the sample input delay raised
to 5.6 ns and the event budgets to 6.1 ns, showed the one path that did
not have it::

    evt_ready (in, 6.10 external) ... u_event_fifo.evt_data[34]/D   slack -0.27 (VIOLATED)

The path runs through the 70-load buffer tree of ``evt_ready`` to the
FIFO output register, whose clock arrived about 0.5 ns before the clock's
mean arrival at ss. The sample inputs (+3.25 ns) and the event outputs
(+1.16 ns) had margin.

Fix
===

The flow settings set ``PORT_BUDGETS_REVB``, and ``constraints/func.sdc``
then takes revision B's sample and event budgets. Placement, tree and
repair see the tighter budgets, while sign-off reads the SDC without the
variable and keeps revision A's. The synthesized netlist is unchanged.

What ran
========

R3 was ``make signoff`` at commit b227f08 (25 minutes 40 seconds). Every
check passed except ``record``, because the figures had moved from
``runs/signoff.csv``::

    FAIL  record       14 of 16 items passed, 0 s
            fail setup_slack_ns: 0.33733, recorded as 0.66678 (within 0.222)
            fail wire_length_um: 2.4286e+06, recorded as 2.3607e+06 (within 4.72e+04)

R4 ran the whole sign-off command again on the same database with
``--record`` (25 minutes), which wrote the new figures to
``runs/signoff.csv``::

    SIGNOFF PASS defect_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures before and after
========================

The following table compares R2 with R4. Port paths at revision B's
budgets are from static timing of each routed database at ss with
sign-off's extracted parasitics, outside sign-off.

=======================================  =============  =============
Figure                                   R2             R4
=======================================  =============  =============
Setup slack, sign-off (ns)               +0.667         +0.337
Hold slack, sign-off, ff (ns)            +0.100         +0.124
``evt_ready`` at revision B's 6.1 ns     -0.27          +0.35
Event outputs at 6.1 ns                  +1.16          +1.24
Sample inputs at 5.6 ns                  +3.25          +3.39
Insertion, skew of ``clk``, ss (ns)      3.146, 0.434   3.218, 0.558
Insertion, skew of ``clk``, ff (ns)      1.204, 0.187   1.225, 0.234
Port register skew, ``clk``, ss (ns)     0.159          0.278
Wire length (um)                         2,360,700      2,428,600
Cell area (um2)                          423,232        419,660
Power, workload, tt (mW)                 157.84         157.83
Static IR drop, VPWR and VGND (%)        0.099, 0.054   0.112, 0.054
=======================================  =============  =============

Result
======

Revision A is signed off on the new layout with revision B's margin on
every sample and event port. The internal setup slack halved, and the
skew of ``clk`` at ss rose to 0.558 ns, 42 ps inside its 0.6 ns limit,
which leaves little room for the ECO's rebuffering near the clock tree.
The worst setup path is now ``u_kernel_bump.coef[80]`` to a partial sum
of the bump kernel. Revision B itself is not built, and its budgets are
not signed off here.
