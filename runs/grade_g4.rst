.. ------------------------------------------------------------------
.. grade_g4.rst : run G4, sign-off of the grade at release 1.5
.. ------------------------------------------------------------------

===================================================
Run G4: Sign-Off of the Grade's New Layout
===================================================

1 Run
=====

Run G4 was ``make signoff-100mhz SIGNOFF_FLAGS=--record`` on cores 0 to
6, on the layout of run G3 (DEF MD5
``e7d658c87e46a2b977086b7fda452c3f``): the grade's own checks, then its
whole sign-off at its own limits, with revision A's budgets and the
frozen table that keeps revision A's ports, pins, pin order and outline.
It started from the working tree whose build inputs were committed as
55b8234 to 58bd558 while it ran, and run R16 rebuilt the same DEF from
the release commit. It took 25 minutes with the own checks, of which DRC
took 1,441 s on one core. Beside it, run H1 ran on cores 7 to 13 and the
views on core 14. Its figures are the grade's rows of
``runs/signoff.csv``.

2 Verdict
=========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 217 s
   PASS  slack        45 of 45 items passed, 214 s
   PASS  drc          3 of 3 items passed, 1441 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pixel_msps=100 synth_cells=24626 die_area_um2=8.6286e+06
     core_area_um2=8.5022e+06 cell_area_um2=4.303e+05 wire_length_um=2.396e+06
     power_mw=175.41 period_ns=10 setup_slack_ns=0.17144 hold_slack_ns=0.08985
   SIGNOFF PASS defect_detector_100mhz: 30 passed; not applicable: rebuilt, levels, faults, record

The following table gives the worst slack of each mode and corner (ns),
with run G2's figures on the layout of G1.

=====================  ==================  ==================
Mode, corner           G4 setup / hold     G2 setup / hold
=====================  ==================  ==================
func, ss_100C_1v60     +0.171 / +0.395     +0.303 / +0.461
func, tt_025C_1v80     +2.847 / +0.183     +2.351 / +0.215
func, ff_n40C_1v95     +3.503 / +0.090     +3.227 / +0.114
shift, ss_100C_1v60    +17.504 / +0.395    +17.064 / +0.461
shift, tt_025C_1v80    +18.332 / +0.183    +18.180 / +0.215
shift, ff_n40C_1v95    +18.653 / +0.090    +18.588 / +0.114
=====================  ==================  ==================

The worst setup path at ss is now inside the bump kernel, from
``u_kernel_bump.coef[74]`` to a partial product, and at tt and ff it is
``evt_ready`` into the FIFO output register, which at revision A's 5.0
ns budget has about 1.2 ns to spare. The worst hold path is
``reg_we`` to ``u_reg_bridge.we_pin``, on ``reg_clk``, at ff. Recovery
has +4.260 ns at ss and removal +0.139 ns at ff.

Among the other checks:

* ``clocks``: port registers of ``clk`` within 0.182 ns of the mean at
  ss (limit 0.5 ns), clock pin slew at tt 103.7 ps (limit 150 ps);
* ``electrical``: worst slew 0.643 ns at ss, on a memory address pin,
  against 0.75 ns;
* ``ir``: 0.119% on VPWR and 0.060% on VGND, each memory at 6.7 mW;
* ``power``: 175.4 mW at tt on the workload (G2: 176.7 mW);
* ``coverage``: 100% of lines, 98.97% of branches; ``mutants``: 27 of
  30 and 18 of 20, the same survivors as revision A;
* ``gatesim``: 18 of 18, the nine bench runs on the synthesized and the
  routed netlists at 10 ns;
* ``equiv``: 6,521 of 6,521 registers equal to the synthesized netlist;
  ``rtl``: 5,581 by proof and the rest over 64 random runs of 20,000
  cycles;
* ``lvs``: 546,547 instances, 37,230 nets and 180 ports compared, clean;
* ``frozen``: 0 changes of ports, pins, pin order and outline against
  revision A's routed DEF.

3 Own checks
============

``make signoff-100mhz-own`` passed on the same database:

* scan shift: 914 flops on each of chains 0 to 6 and 123 on chain 7,
  0 wrong bits;
* reset from unknown on the routed netlist;
* clock figures (integration notes, section 11.2): ``clk`` 3.303 ns
  and 0.362 ns at ss, 1.885 and 0.236 ns at tt, 1.269 and 0.164 ns at
  ff; ``reg_clk`` 3.072 and 0.013 ns at ss; the ``clk`` port registers
  within 0.191 ns of their mean at ss;
* floorplan check, all items, with 46.7% routed utilization over the L
  and the placed cell area 1.38 times the synthesized area (bound 1.40);
* spare check, 490 spares in 26 clusters, farthest register 421 um from
  a cluster;
* ``equivalence-synth``: the synthesized netlist, which is G1's, equal
  to the RTL (exit 0).

``views-check`` passed in both modes at ss and ff (setup +0.171 ns, hold
+0.090 ns). ``views-models`` passed at ff (2.4 ps) and failed at ss
(11.1 ps on two late clock-to-output arcs, ``scan_out[3]`` and
``scan_out[6]``), the open item of ``signoff/pending``.

4 Before and after
==================

The following table compares G4 with run G2.

=============================  ==================  ==================
Figure                         G2 (layout G1)      G4 (layout G3)
=============================  ==================  ==================
Setup, worst, ss               +0.303 ns           +0.171 ns
``evt_ready`` at 6.1 ns, ss    -0.834 ns           +0.060 ns
Hold, worst, ff                +0.114 ns           +0.090 ns
Cell area, routed              433,164 um2         430,303 um2
clk insertion, skew, ss        3.334, 0.475 ns     3.303, 0.362 ns
Power, workload, tt            176.7 mW            175.4 mW
IR drop, VPWR                  0.100%              0.119%
DEF MD5                        ``c59ee03a...``     ``e7d658c8...``
=============================  ==================  ==================

The ``evt_ready`` row is the project's paths report at revision B's
budget on sign-off's extraction (``runs/grade_g3.rst``). The grade's
netlist and synthesized cell count (24,626) are unchanged.
