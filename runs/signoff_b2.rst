.. ------------------------------------------------------------------
.. signoff_b2.rst : sign-off of revision B, runs B2 and B3
.. ------------------------------------------------------------------

===============================================
B2 and B3: Sign-off of Revision B's I/O ECO
===============================================

1 What ran
==========

``make eco`` took R7's routed database (revision A, commit 342bf55)
through ``flow/eco_revb.tcl`` into its own variant folder, and the flow's
final report and GDS merge wrote revision B's DEF, GDS, netlist and
SPEF. The stage took 33 seconds. Its counts (``eco_counts.txt``) were
these::

    cells_added 71
    cells_removed 234
    cells_resized 0
    cells_moved 66
    registers_added 0
    registers_removed 0
    clock_cells_changed 0
    macros_changed 0
    other_pins_changed 0
    nets_rerouted 586
    route_violations 0
    antenna_violations 0
    verdict pass

The own checks then ran on that database, one target at a time: scan
shift of all eight chains (914 x 7 and 123 flops, 0 wrong bits), reset
from unknown on the routed netlist (pass), ``make eco-clock``, ``make
eco-check``, ``make eco-timing`` and ``make eco-budgets``, all passing.
The pin check read::

    ok    event pins below 800.59 um from the die's bottom edge (above: )
    ok    event pins in bus order, evt_ready lowest, 2.72 um apart (out of step: )
    event run: evt_ready at 557.94 um, evt_data[63] at 734.74 um above the die's bottom edge
    ok    114 other pins as in revision A (changed: )
    ok    10 macros as in revision A (changed: )

B2 was the whole sign-off of ``signoff/defect_detector_revb.toml`` with
``--record`` at commit 7cc3adc (25 minutes 42 seconds). B3 was the same
with ``--release`` at commit 26a04e4, after the change below.

2 B2: the frozen pin order
==========================

B2 passed 29 checks and failed one item::

    FAIL  frozen       5 of 6 items passed, 275 s
            fail pin_order: 1 changes: scan_out[7] (was left edge after the corner, is left edge after evt_data[63])
    SIGNOFF FAIL defect_detector_revb (not signed off): 29 passed; failed: frozen

``scan_out[7]`` is the lowest pin of the scan run and stays where it
was, which the ``pins`` item and ``make eco-check`` both confirm. The
pin order item records each pin's neighbour along its edge, and the
event run now lies between ``scan_out[7]`` and the south-west corner.
The configuration's ``except`` list gained ``scan_out[7]``, with that
reason. ``signoff run --only frozen`` then passed::

    PASS  frozen       6 of 6 items passed, 84 s
            note: pins: frozen.except allows 66 changes
            note: pin_order: frozen.except allows 67 changes

3 Port budgets of revision B
============================

The configuration lists revision B's budgets (samples 5.6 ns, event bus
6.1 ns in and out, register port 18 ns) ahead of the locked entries of
revision A. To show that they bind, an SDC with a 5.5 ns sample budget
was read by the ``sdc`` check alone (``--only sdc``). It passed in each
of four arrangements: the entries in the configuration after its
include line, in an included file ahead of the locked one, in an
included file after it, and with the sample ports named one by one::

    PASS  sdc          21 of 21 items passed, 153 s

The same check on revision A's configuration with a 4.3 ns sample
budget failed as it should::

    fail input_delay/func: smp_data[0], smp_data[10], smp_data[11] and 12 more: [0, 4.3] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 4.4)

So the locked entry of revision A binds the sample and event ports of
revision B in every arrangement tried, and the ``sdc`` check cannot
hold revision B's tighter budgets. ``make eco-budgets``
(``flow/check_budgets.tcl``) stands in: it reads revision B's SDC in a
timer session, writes it out again, and holds the largest ``-max`` delay
of each port group to its budget. It passes on ``constraints/revb/func.sdc``
and fails on the 5.5 ns SDC::

    budget input  smp_*      at least  5.60 ns  ports  15  FAIL {smp_data[0] 5.5000} {smp_data[10] 5.5000} ...
    budgets: 1 groups below their budget

It also fails on revision A's SDC in three groups (samples, ``evt_ready``,
event outputs). Timing itself is not affected, because the ``slack``
check times the SDC as written, with revision B's budgets.

4 B3
====

B3 ran every check with ``--release`` (24 minutes 45 seconds) and
ended::

    PASS  frozen       6 of 6 items passed, 234 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS defect_detector_revb: 31 passed; not applicable: rebuilt, levels, faults

The goals are the pixel rate (90.001), the die area (8.6286e+06 um2),
cells added and resized together (71, at most 1,000) and cells moved
(66, at most 2,000). The lock check passed against the locked limits,
and the record check compared B3's figures with those that B2 wrote.

5 Worst paths
=============

The worst setup path of revision B in ``func`` at ss is inside the
partition, as in revision A::

    u_kernel_bump.coef[72] -> u_kernel_bump.row_offset[2].col_offset[1].part_high[13]   0.3151   slack (MET)

The worst port path is ``evt_ready`` to the FIFO output register, which
revision B's ECO improved by removing the south-edge chain::

    Startpoint: evt_ready (input port clocked by clk)
    Endpoint: u_event_fifo.evt_data[63]$_DFFE_PP0P_
                                            0.3623   slack (MET)

The worst hold path at ff is ``reg_wdata[7]`` to
``u_reg_bridge.wdata_pin[7]`` (+0.1116 ns), on the register port, which
the ECO did not touch.

6 Figures before and after
==========================

The following table compares revision A (R7) with revision B (B2 and
B3). Port figures at revision B's budgets on revision A's database come
from sign-off's slack check (``--only slack``) and from the same own
timing session that ``make eco-timing`` runs.

=========================================  ===================  ===================
Figure                                     Revision A (R7)      Revision B (B2, B3)
=========================================  ===================  ===================
Setup slack, sign-off (ns)                 +0.316               +0.315
Hold slack, sign-off, ff (ns)              +0.113               +0.112
``evt_ready`` at 6.1 ns, ss, sign-off      +0.208               +0.362
``evt_ready`` at 6.1 ns, ss, own timing    +0.104               +0.242
Event outputs at 6.1 ns, ss, own timing    +0.752               +1.800
Sample inputs at 5.6 ns, ss, own timing    +3.459               +3.459
Insertion, skew of ``clk``, ss (ns)        3.341, 0.416         3.342, 0.417
Port register skew, ``clk``, ss (ns)       0.194                0.196
Sign-off clock skew, registers (ns)        0.380                0.389
Placed cells                               32,856               32,693
Cell area (um2)                            421,164              420,404
Wire length (um)                           2,431,537            2,401,638
Power, workload, tt (mW)                   157.75               157.75
Static IR drop, VPWR and VGND (%)          0.117, 0.054         0.117, 0.054
DRC, LVS, antennas                         0, clean, 0          0, clean, 0
Cells added, resized, moved (sign-off)     -                    71, 0, 66
Cells removed, nets rerouted (sign-off)    -                    217, 861
=========================================  ===================  ===================

Sign-off counts 217 removed cells where the script counts 234, because
it leaves the 17 antenna diodes out, and 861 rerouted nets where the
script counts 586, because the script compares the database's wire
encoding of each net and sign-off its routed shapes.

7 Not checked
=============

The routed netlist of revision B is proved equal to revision A's
synthesized netlist by sign-off's ``equiv`` check, and compared with the
RTL by its ``rtl`` check, which rests 917 compare points on random
simulation. The equivalence checker's proof against the RTL was not run
on revision B. Twenty clock nets were rerouted near the new wires,
which moved the clock figures by at most 7 ps.
