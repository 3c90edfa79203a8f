.. ------------------------------------------------------------------
.. grade_g2.rst : run G2, sign-off of the grade
.. ------------------------------------------------------------------

======================================
Run G2: Sign-Off of the 100 MHz Grade
======================================

1 Run
=====

Run G2 was ``make signoff-100mhz-run SIGNOFF_FLAGS=--record`` at commit
38a0625 on cores 0 to 6, on the layout of run G1 rebuilt by ``make
grade-final`` from the committed files (DEF MD5
``c59ee03a4a0cef8f663f9c851cc0cbcb``). It took 22 minutes 41 seconds,
of which DRC took 1,354 s on one core. Beside it, ``make
signoff-100mhz-own``, ``make views-100mhz``, ``views-check`` and
``views-models`` ran on cores 7 to 14. Its figures are the grade's rows
of ``runs/signoff.csv``.

2 Verdict
=========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 220 s
   PASS  slack        45 of 45 items passed, 182 s
   PASS  drc          3 of 3 items passed, 1354 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pixel_msps=100 synth_cells=24626 die_area_um2=8.6286e+06
     core_area_um2=8.5022e+06 cell_area_um2=4.3316e+05 wire_length_um=2.4237e+06
     power_mw=176.66 period_ns=10 setup_slack_ns=0.30299 hold_slack_ns=0.11387
   SIGNOFF PASS defect_detector_100mhz: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the figures. The frozen
table found 0 changes of ports, pin shapes, pin order and outline
against revision A's routed DEF. The following table gives the worst
slack of each mode and corner (ns).

=====================  ==========  ==========
Mode, corner           Setup       Hold
=====================  ==========  ==========
func, ss_100C_1v60     +0.303      +0.461
func, tt_025C_1v80     +2.351      +0.215
func, ff_n40C_1v95     +3.227      +0.114
shift, ss_100C_1v60    +17.064     +0.461
shift, tt_025C_1v80    +18.180     +0.215
shift, ff_n40C_1v95    +18.588     +0.114
=====================  ==========  ==========

The worst setup path at every corner of ``func`` runs from ``evt_ready``
to ``u_event_fifo.evt_data[49]`` (run G1, section 3), and the worst hold
path from ``reg_wdata[24]`` to ``u_reg_bridge.wdata_pin[24]``, on
``reg_clk``. Recovery has +3.953 ns at ss and removal +0.262 ns at ff.
The worst path into a memory is an estimate on the typical view.

Among the other checks:

* ``clocks``: port registers of ``clk`` within 0.170 ns of the mean at
  ss (limit 0.5 ns), clock pin slew at tt 108 ps (limit 150 ps);
* ``electrical``: worst slew 0.534 ns at ss, on a memory address pin,
  against 0.75 ns;
* ``ir``: 0.100% on VPWR and 0.060% on VGND, each memory at 6.7 mW;
* ``power``: 176.7 mW at tt on the workload;
* ``coverage``: 100% of lines, 98.97% of branches; ``mutants``: 27 of
  30 and 18 of 20, the same survivors as revision A;
* ``gatesim``: 18 of 18, the nine bench runs on the synthesized and the
  routed netlists at 10 ns;
* ``equiv``: 6,521 of 6,521 registers equal to the synthesized netlist;
  ``rtl``: 5,578 by proof and the rest over 64 random runs of 20,000
  cycles, as for revision A;
* ``lvs``: 545,379 instances, 37,011 nets and 180 ports compared, clean.

3 Own checks
============

``make signoff-100mhz-own`` passed on the same database:

* scan shift: 914 flops on each of chains 0 to 6 and 123 on chain 7,
  0 wrong bits;
* reset from unknown on the routed netlist;
* clock figures (integration notes, section 11.2): ``clk`` 3.334 ns
  and 0.475 ns at ss, 1.901 and 0.295 ns at tt, 1.281 and 0.199 ns at
  ff; ``reg_clk`` 3.044 and 0.063 ns at ss;
* floorplan check, all items, with starting utilization 45.0% over
  the L from the grade's synthesis and 46.7% routed, and the placed cell
  area 1.39 times the synthesized area;
* spare check, 490 spares in 26 clusters;
* ``equivalence-synth``: the grade's synthesized netlist equal to the
  RTL (exit 0, 7 s).

``views-check`` passed in both modes at ss and ff. ``views-models``
passed at ff (4.0 ps) and failed at ss (11.2 ps on three late
clock-to-output arcs), the open item of ``signoff/pending``.
