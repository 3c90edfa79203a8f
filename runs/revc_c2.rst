.. ------------------------------------------------------------------
.. revc_c2.rst : run C2, revision C's layout and sign-off
.. ------------------------------------------------------------------

=============================================
Run C2: Revision C's Layout and Sign-off
=============================================

1 Run
=====

Run C2 took revision C from the synthesis of metal revision 1's patched
RTL to GDS in the floorplan of the specification, section 14, with
arrangement 3 of run C1 and the spare plan with the reach rule, at
commit 826ed21 (``make revc-final`` at 8 threads). The own checks ran
with ``make signoff-revc-own`` and the whole sign-off with ``make
signoff-revc-run SIGNOFF_FLAGS=--record``, which wrote the level's
figures to ``runs/signoff.csv``. The bench, coverage and mutants on the
patched copy ran first on their own (``make revc-function``).

The first layout of C2 did not carry the new spare plan. Its stage
after global placement had been built with the trial's plan, and the
rule that rebuilds it follows file dates, not the plan's content, so the
routed database held the trial's 17 clusters. The stage was removed and
the layout run again from there. Every figure below is from the second
layout, whose DEF has the MD5 753cb5699add4870d3b28c1333464439.

Global route ended without overflow (97 tracks over on 93 edges after
the first routes, none at the end), and detailed routing went from 608
violations after its first pass to none. The routed picture is
``doc/layout_revc.png``.

.. image:: ../doc/layout_revc.png
   :width: 600

2 Sign-off
==========

The sign-off ended in ``SIGNOFF PASS`` with 29 checks passed and five
not applicable (``frozen``, ``rebuilt``, ``levels``, ``faults``,
``record``):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 314 s
   PASS  drc          3 of 3 items passed, 1271 s
   figures: bench_pixel_msps=90.001 synth_cells=23701 die_area_um2=5.9755e+06 core_area_um2=5.8468e+06
            cell_area_um2=4.3259e+05 wire_length_um=2.3547e+06 power_mw=158.99 period_ns=11.111
            setup_slack_ns=0.4325 hold_slack_ns=0.12455
   SIGNOFF PASS defect_detector_revc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup is ``evt_ready`` into ``u_event_fifo.evt_data[41]`` at
ss, +0.433 ns at revision B's 6.1 ns budget. The worst hold is
``u_row_window.group_slot[0].group_column[23]`` into ``u_row0``'s
``din0[23]`` at ff, +0.125 ns. The function checks on the patched copy
passed with the same five surviving mutants as revision A (rows 10, 16,
22, 97 and 102), whose cases runs M2 and M3 settled.

3 Own checks
============

Every own check passed. The scan shift flushed all eight chains (seven
of 914 or 915 flops on ``clk`` and 123 on ``reg_clk``, with
``sticky_fifo_full`` among them), and the reset check found no unknown
control output on the routed netlist. The floorplan check passed on the
routed database with the die at 5,975,510 um2 in the slot and 54.7%
utilization. The synthesized netlist was proved equal to the patched
RTL. The spare check passed with the reach rule:

.. code-block:: text

   spares: reach of a tap, 23182 drive-1 gates (82 clock drivers aside), 472 spare buffers,
           nearest buffer 92.1 um at most (_34831_ to spare_r241_buf_2), 0 beyond 100 um
   spares-check: 6_final.odb, 1353 spares in 29 clusters and 414 single buffers, pass
   flow-spares-reach-fault: the check failed on _22384_ and on the removed buffers

The same check with the rule forced on revision A's routed database
failed, with 16,730 drive-1 gates beyond 100 um and metal revision 1's
XNOR 134.1 um from its nearest spare buffer, which is why revision C
adds the single buffers.

The following table gives the clock figures, on extracted parasitics.

==============  ==============  =========  ===================================
Corner          Insertion (ns)  Skew (ns)  Port registers to their mean (ns)
==============  ==============  =========  ===================================
ss_100C_1v60    3.475           0.406      0.116
tt_025C_1v80    1.946           0.301      0.072
ff_n40C_1v95    1.301           0.222      0.049
==============  ==============  =========  ===================================

The insertion at ss rose from the trial's 3.406 ns on the placement
estimate to 3.475 ns on extracted parasitics, 25 ps inside the limit.

4 Against revision A
====================

The following table compares the level with revision A at 90 MHz.

==============================  ====================  ====================
Figure                          Revision A (R10)      Revision C (C2)
==============================  ====================  ====================
Die area (um2)                  8,628,563             5,975,510
Synthesized cells               23,680                23,701
Cell area, routed (um2)         431,784               432,590
Total wire length (um)          2,436,040             2,354,700
Power, workload at tt (mW)      158.6                 159.0
Setup, ss (ns)                  +0.780                +0.433
Hold, ff (ns)                   +0.122                +0.125
IR drop VPWR, VGND              0.115%, 0.054%        0.077%, 0.118%
==============================  ====================  ====================

The die is 31% smaller and the wire 3.3% shorter. The setup margin is
smaller because the event bus runs at revision B's budgets. The 21 more
cells are metal revision 1's register logic.

5 Views
=======

``make views-revc`` wrote the views, and ``make views-check`` passed on
both modes at ss and ff (setup +0.419 ns and hold +0.405 ns at ss in
``func``, hold +0.125 ns at ff). ``make views-models`` found the models
within 6.5 ps of the timer at ss and 2.9 ps at ff, inside the 10 ps
bound.

6 Not checked
=============

The figures rest on the memory's typical-only view, derated by 10%.
The clock insertion at ss leaves 25 ps, so a change to the tree or its
loads must be judged against it before routing.
