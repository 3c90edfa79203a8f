.. ------------------------------------------------------------------
.. revd_d2.rst : run D2, revision D's layout and sign-off
.. ------------------------------------------------------------------

=========================================
Run D2: Revision D's Layout and Sign-off
=========================================

1 Run
=====

Revision D was laid out from synthesis in revision C's floorplan with
the clock structure of run D1's attempt 4 (``make revd-final``, 8
threads), and signed off with ``signoff run
signoff/defect_detector_revd.toml --record`` at commit bec4466's
content. The first layout, routed at commit b8b7d30, signed off with
``SIGNOFF PASS`` but left two gated memory pins trailing their earliest
input registers on extracted parasitics (``u_row2`` by 0.017 ns,
``u_row3`` by 0.018 ns at ss). The pad of ``u_row2`` had been set with
0.03 ns to spare on the placement estimate. A second look at each pad
on the global routes, with the estimate taken from the slow corner's
extraction rules, was added (``flow/memory_pad_trim.tcl``). It took
``u_row2``'s pad out, and kept ``u_row3``'s, which the estimate put
0.041 ns ahead. The figures below are those of the second layout, whose
DEF has the MD5 11238b21533708ed517a942700b78865.

The power is measured on the workload case of revision C, whose
stimulus ``stim.hex`` has the MD5 2bd0d36961291f633e038418d9a7ea2f, on
the same bench, corner (tt_025C_1v80) and 6 mW allowance a memory.

.. image:: ../doc/layout_revd.png
   :width: 600

The picture shows the routed layout: revision C's floorplan, with the
clock gates of the row-buffer and noise-state memories beside their
``clk0`` pins on the channel side.

2 Sign-off
==========

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        3 of 3 items passed
   goals power_mw | 127.65 (at most 135)
   figures: ... power_mw=127.65 period_ns=11.111 setup_slack_ns=0.34108 hold_slack_ns=0.10635 ...
   SIGNOFF PASS defect_detector_revd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench on the RTL, and on the synthesized and routed netlists from
three random starts and from all ones, passed every run at
90.001 Mpixel/s. Coverage gave 100% of lines and 98.97% of branches.
The mutants gave 27 of 30 and 18 of 20 caught, with survivors 9, 16,
22, 97 and 102. Rows 16, 22, 97 and 102 are revision A's (runs M2, M3).
Row 9 is new: it inverts the clock into ``u_row3``'s port-0 gate. It is
settled by a sequential proof (``make revd-mutant9-proof``,
``formal/gate.sby``) that the captured read data, the requests and the
memory contents after each rising edge stay equal, on a memory of four
words by eight bits, with the reset changing only as ``clk`` rises. A
witness with the reset asserted at a falling edge in a write cycle
shows the mutant completing a write that the original drops, so that
case is not covered, and the half-period move of the memory's clock is
left to timing.

3 Own checks
============

``make signoff-revd-own`` ran every own check on the routed database.
The memory gate property passed and its broken copy failed. Revision
D's RTL against revision C's gave 744 compare points, 16 of them
different, all memory clock pins (``clk0`` and ``clk1`` of the eight
single-port memories), and the 728 others proved equal with those pins
cut. Scan shift flushed all eight chains, reset from unknown left no
control output unknown, the floorplan and memory clock check passed,
the spare check passed with its reach rule (worst drive-1 gate 88.2 um
from a spare buffer) and failed on its damaged copy, and the
synthesized netlist was proved equal to revision D's RTL.

The memory clock report on extracted parasitics is the one own check
that fails, on ``u_row3``:

.. code-block:: text

   memory             pin   clock      pin ns  reg min  reg max   trails  regs   hold ns
   u_row2.u_macro     clk0  gated       2.819    2.703    3.287   -0.153    43     1.192
   u_row3.u_macro     clk0  gated       3.008    2.703    3.243    0.018    43     1.070
   FAIL  u_row3.u_macro/clk0 trails its earliest input register by 0.018 ns
   u_row4.u_macro     clk0  gated       2.803    2.703    3.143   -0.167    43     1.303
   memory input pins by driver: repair 415, logic 6, tie 128, register 21
   memory input pins on held nets: 570, on free nets: 0

At ff it trails by 0.022 ns, and hold at its input pins is +0.342 ns.
It is listed as a miss. The other seven gated pins lead their earliest
registers by 0.011 to 0.167 ns at ss and ff.

``make views-revd`` wrote the hand-off views. ``views-check`` passed in
both modes at ss and ff (``func`` setup +0.341 and +3.324 ns, hold
+0.502 and +0.106 ns), after the check learned to accept an unclocked
pin on a tie net, and ``views-models`` found the models within 6.7 ps
of the timer at ss and 3.0 ps at ff.

No cell was added to a memory input net from the clock tree on. The
415 input pins driven by cells of placement's repair (``rebuffer``,
``load_slew``) carry the address, select and data nets that one
register drives into several memories, as in revision C.

4 Results
=========

The following table compares revision C (run C2) with revision D.

======================================  ==================  ==================
Figure                                  Revision C (C2)     Revision D (D2)
======================================  ==================  ==================
Power, workload at tt (mW)              158.99              127.65 (-19.7%)
Internal (mW)                           83.42               51.77
Switching (mW)                          15.39               15.71
Leakage (mW)                            0.18                0.18
Clock network (mW)                      18.57               18.56
Sequential (mW)                         24.95               24.97
Combinational (mW)                      5.50                5.60
Memories, allowance included (mW)       109.96              78.52
Memory clock pins (mW)                  49.71               18.27
Synthesized cells                       23,701              23,691
Cell area, routed (um2)                 432,589             427,275
Wire length (um)                        2,354,690           2,356,019
Setup, ss (ns)                          +0.433              +0.341
Hold, ff (ns)                           +0.125              +0.106
``clk`` insertion, skew, ss (ns)        3.475, 0.406        3.373, 0.546
``clk`` insertion, skew, tt (ns)        1.946, 0.301        1.887, 0.362
``clk`` insertion, skew, ff (ns)        1.301, 0.222        1.256, 0.250
Port registers to mean, ss (ns)         0.116               0.217
IR drop, VPWR / VGND                    0.077% / 0.118%     0.071% / 0.111%
======================================  ==================  ==================

The memory clock pins account for 31.44 of the 31.33 mW saved: eight
port-1 pins at 2.485 mW each and eight port-0 pins from 2.485 to
1.040 mW, whose ports are selected in 41.9% of the cycles. The worst
setup path is in ``u_kernel_bump`` at ss and the worst hold path from
``u_row_window.row_addr[6]`` into ``u_noise_estimator.addr8[6]`` at ff;
the address register hangs below a memory's matching gate and so comes
later than the register it feeds.

5 Not checked
=============

The logic changes of the plan (register banks joining a gate, cells
sized down) were not made. The power goal is met with the memory
clocks alone, and the breakdown's candidates are named in the
specification, section 15.5.
