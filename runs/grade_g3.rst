.. ------------------------------------------------------------------
.. grade_g3.rst : run G3, the grade at revision B's budgets
.. ------------------------------------------------------------------

==================================================
Run G3: The Grade's Layout at Revision B's Budgets
==================================================

1 Run
=====

Revision B at 100 MHz is an ECO on the grade's routed database
(specification, section 13), so the grade's layout must first close its
port paths at revision B's budgets, as revision A's does at 90 MHz. On
the layout of run G1, closed at revision A's budgets, ``evt_ready``
needed 4.37 ns inside the block against the 3.57 ns that revision B
leaves at 10 ns. The specification planned three attempts, in order, with
a target of 3.95 ns or less for the layout before any skew: the layout
closed at revision B's budgets, a rewrite of the FIFO output stage, and
useful skew on the output registers.

Run G3 is the first attempt. The grade's constraints gained revision A's
switch ``PORT_BUDGETS_REVB``, which the layout flow sets, and the grade's
flow settings no longer clear it (commit 55b8234). Synthesis reads the
constraints without the switch, so the netlist is G1's. The layout ran
through global route at 8 threads, was read there, and went on to GDS.
Each stage was read with ``make grade-paths`` and ``PORT_BUDGETS_REVB=1``
in the environment, at ss with 5% derates and 0.33 ns of setup
uncertainty, on the placement estimate with ideal clocks after global
placement, on global routes after the tree, and on parasitics extracted
as sign-off extracts them after routing. The G1 column below is the same
report on G1's routed database with revision B's budgets.

2 Spare reach
=============

The first layout of G3 passed every own check but the spare check:

.. code-block:: text

   u_resampler                838          179          456
   FAIL u_resampler: a register 456 um from the nearest cluster, over 450

Global placement had put ``u_resampler.arc_pos[0]`` on the east edge of
``u_row4``, and legalization moved it into the channel between
``u_row4`` and ``u_row5``, at (1,946, 1,072) um, 455 um from cluster
c20. Revision A's placement has two configuration registers in the same
channel at 436 and 438 um, so the channel sits at the edge of the plan's
reach. ``flow/register_reach.tcl`` now runs after detailed placement:
a register beyond 440 um is moved to the nearest free place within 420
um and legalized again. It moved that register to (1,946, 1,107) um,
and on the routed database it lies 421 um from c20, the farthest
register of the grade. On revision A the step moves nothing, and
revision A's DEF stays ``cd166f780ad5cd180a55fab2ee6d9e91``.

3 The ``evt_ready`` path
========================

The following table gives the worst ``evt_ready`` path at revision B's
6.1 ns budget, element by element, at ss after routing. H1 is the level
after the ECO (``runs/revb100_h1.rst``). Times are in ns.

==================================  ==================  ==================  ==================
Element                             G1                  G3                  H1
==================================  ==================  ==================  ==================
Endpoint                            ``evt_data[49]``    ``evt_data[44]``    ``evt_data[44]``
Port and input                      0.093               0.093               0.093
Buffer tree and read select         1.764 (12 cells,    1.455 (9 cells,     1.297 (7 cells,
                                    up to inv_16)       up to buf_12)       up to buf_12)
Output multiplexer                  1.161 (a22oi_1,     0.959 (a221oi_2,    0.958 (a221oi_2,
                                    nand3_2, a211oi_2,  and3_1, nand4_1)    and3_1, nand4_1)
                                    nand3_1)
Hold buffers before D               0.412 (buf_2,       -                   -
                                    clkbuf_1)
Port to D                           3.430               2.508               2.348
Setup of ``sdfrtp_1``               0.632               0.680               0.681
Capture before the reference        0.343               0.322               0.326
Needed inside                       4.405               3.510               3.355
Slack against 3.57 ns               -0.834              +0.060              +0.215
==================================  ==================  ==================  ==================

In G1 the repair had no reason to shorten the path, which met revision
A's budget, and hold repair had left two delay cells before the D pin
(0.41 ns), since the port's minimum delay is 0 and the flow repairs hold
with a 0.15 ns margin. At revision B's budget the repair sized the tree
and the multiplexer and kept delay cells off the worst paths, and the
path needs 3.51 ns, within the 3.95 ns target and the 3.57 ns budget.
The capture term stays the 5% derate on about 3.06 ns of insertion.

The path at each stage of G3 was as follows.

====================================  ================  ================
Stage                                 ``evt_ready``     Worst, any group
====================================  ================  ================
Global placement, ideal clocks        -1.014            -4.642 (bridge)
Global route, after tree and repair   +0.135            +0.135
Routed, extracted                     +0.060            +0.060
====================================  ================  ================

Global route ended with 1 track over capacity on 1 edge, and detailed
routing left no violation. The first attempt met the target, so the
output stage rewrite and the useful skew were not made (specification,
section 13.3), and no RTL changed.

4 Worst path by unit
====================

The following table gives the worst setup slack of each unit at ss after
routing, with revision B's port budgets, against G1. Slacks are in ns.

==================  ==========  ==========  ==========
Unit                G1          G3          H1
==================  ==========  ==========  ==========
sample_in           +1.994      +1.521      +1.521
resampler           +0.541      +0.197      +0.197
row_window          +1.135      +0.858      +0.856
kernel_pit          +0.588      +0.180      +0.180
kernel_bump         +0.557      +0.170      +0.163
noise_estimator     +0.458      +0.448      +0.448
threshold           +0.680      +0.313      +0.324
event_fifo          -0.834      +0.060      +0.215
config_regs         +1.940      +1.768      +1.774
reg_bridge          +1.438      +1.708      +1.705
memories (inputs)   +5.639      +4.747      +4.756
outputs             +0.109      +0.444      +1.059
memory reads        +2.064      +2.505      +2.518
==================  ==========  ==========  ==========

The event FIFO and the outputs gain, and the kernels, the resampler and
the threshold lose 0.2 to 0.4 ns, all still positive. The outputs'
worst paths are ``evt_data`` (+0.444 ns on G3 at 6.1 ns, +1.059 ns on
H1), and ``evt_valid`` has +1.129 ns on G3 and +1.367 ns on H1.

5 Not run
=========

The output stage rewrite and useful skew, since the first attempt closed
the path. A layout of the grade with the pins of revision B, which
would not be revision B's ECO (review finding 51).
