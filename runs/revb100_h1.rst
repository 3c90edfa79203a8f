.. ------------------------------------------------------------------
.. revb100_h1.rst : run H1, revision B at 100 MHz
.. ------------------------------------------------------------------

=========================================
Run H1: Revision B at 100 MHz
=========================================

1 Run
=====

Run H1 made the level ``defect_detector_revb_100mhz`` by revision B's
I/O ECO (``flow/eco_revb.tcl``) on the grade's routed database of run
G3, with the level's constraints at 10.0 ns and revision B's budgets
(``make revb100-eco``), and signed it off with ``make
signoff-revb-100mhz SIGNOFF_FLAGS=--record`` on cores 7 to 13: the own
checks of revision B on the level's database, then the whole sign-off
of ``signoff/defect_detector_revb_100mhz.toml``. The ECO took under a
minute at 8 threads, and the own checks and sign-off 21 minutes, of
which DRC took 1,193 s on one core. Its figures are the level's rows of
``runs/signoff.csv``, at commit 4233d98.

2 The first ECO
===============

The first run of the ECO on the grade's database passed every check,
sign-off included (30 passed), but its counts showed two cells that the
ECO had no reason to touch:

.. code-block:: text

   cells_added 68 cells_removed 167 cells_resized 0 cells_moved 67
   66 eco_load_slew, 2 eco_max_cap
   - _00612_ ( u_prev_odd.u_macro dout1[3] ) ( eco_max_cap15257 A ) ( ANTENNA_14 DIODE )

The repair after the pin move had buffered two read nets of
``u_prev_odd`` (``dout1[3]`` and ``dout1[7]``), whose placement estimate
it found over the memory's load limit, although sign-off's electrical
check passes them on the grade. The detailed router then put an antenna
diode of its own on one of them and named it ``ANTENNA_14``, the name of
a diode that the ECO had removed with the old event wires, so the
script counted it as moved. The specification keeps the ECO's changes
on the event and sample port paths (section 9.3), and new cells take the
``eco_`` prefix.

The ECO now holds every net of a memory pin during that repair and
renames the router's new cells after each detailed route (commit
af9256c). Revision B's DEF at 90 MHz is unchanged by it (MD5
``031c36de6f7ff5d1f043d174306a4e96``), since its repair had buffered no
memory net and its router had added no diode. The ECO on the grade then
added 66 buffers, all on the new event wires, and its sign-off below is
run H1. A first try that held every net the ECO had not touched changed
revision B's DEF (65 buffers instead of 72) and was dropped.

3 ECO counts
============

The ECO's log and counts against the grade's routed database:

.. code-block:: text

   chains: 168 cells removed, inverters kept: rebuffer12504 rebuffer3855
   legalized 66 changed cells, 34327 held
   legalized 132 changed cells, 34327 held
   stage 1: 357 nets routed anew
   antenna repair: 35822 nets of revision A held
   antenna round 1: 0 violations
   cells_added 66 cells_removed 168 cells_resized 0 cells_moved 66
   registers_added 0 registers_removed 0 registers_resized 0 registers_moved 0
   clock_cells_changed 0 clock_nets_changed 0 macros_changed 0
   event_pins_changed 66 other_pins_changed 0 nets_rerouted 505
   cells_added_or_resized 66 verdict pass

"revision A" in the antenna line is the script's name for its base
database, here the grade's. Sign-off's goals count 66 cells touched
(limit 1,000) and 66 moved (limit 2,000). The removed cells are 160
buffers and inverters of the old wires to the south edge and 8 antenna
diodes on them.

4 Verdict
=========

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 182 s
   PASS  sdc          21 of 21 items passed
   PASS  slack        45 of 45 items passed, 137 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_pixel_msps=100 synth_cells=24626 die_area_um2=8.6286e+06
     core_area_um2=8.5022e+06 cell_area_um2=4.2978e+05 wire_length_um=2.3681e+06
     power_mw=175.42 period_ns=10 setup_slack_ns=0.16452 hold_slack_ns=0.089819
     cells_touched=66
   SIGNOFF PASS defect_detector_revb_100mhz: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table found 0 changes of logic, clock tree, outline, pins
and pin order against the grade's routed DEF, with the event pins and
``scan_out[7]`` excepted, and every excepted name matched a change. The
``sdc`` check held the ports to the level's own limits, with revision
B's budgets and chain 7 at 18 ns on ``reg_clk``. The following table
gives the worst slack of each mode and corner (ns).

=====================  ==========  ==========  ==================================
Mode, corner           Setup       Hold        Worst setup path
=====================  ==========  ==========  ==================================
func, ss_100C_1v60     +0.165      +0.396      bump kernel, ``coef[74]`` to a
                                               partial product
func, tt_025C_1v80     +1.845      +0.183      ``evt_ready`` to ``evt_data[44]``
func, ff_n40C_1v95     +2.488      +0.090      ``evt_ready`` to ``evt_data[55]``
shift, ss_100C_1v60    +17.517     +0.396      memory read, ``u_row0``
shift, tt_025C_1v80    +18.333     +0.183      memory read, ``u_row3``
shift, ff_n40C_1v95    +18.653     +0.090      memory read, ``u_row3``
=====================  ==========  ==========  ==================================

The worst hold path at every corner is ``reg_we`` to
``u_reg_bridge.we_pin``, on ``reg_clk``. Recovery has +3.926 ns at ss
and removal +0.139 ns at ff. The event outputs have +1.265 ns at ss
(``evt_data[31]``). The worst ``evt_ready`` path at ss, from the
project's paths report on sign-off's extraction (``make
revb100-paths``), has +0.215 ns and needs 3.355 ns inside the block:
2.348 ns from the port to the D pin of ``u_event_fifo.evt_data[44]``,
0.681 ns of setup and 0.326 ns of early capture. Its elements are in
``runs/grade_g3.rst``, section 3.

Among the other checks:

* ``clocks``: port registers of ``clk`` within 0.183 ns of the mean at
  ss, 0.102 ns at tt and 0.061 ns at ff (limit 0.5 ns);
* ``electrical``: worst slew 0.643 ns at ss, on a memory address pin;
* ``ir``: 0.119% on VPWR and 0.060% on VGND, each memory at 6.7 mW;
* ``power``: 175.4 mW at tt on the workload, against the grade's
  176.7 mW of release 1.4 and 175.4 mW of run G4;
* ``coverage``, ``mutants``, ``gatesim``: as for the grade (100% lines,
  98.97% branches; 27 of 30 and 18 of 20; 18 of 18 runs at 10 ns);
* ``equiv``: 6,521 registers equal to the grade's synthesized netlist;
  ``rtl``: 5,581 by proof and the rest over 64 random runs;
* ``lvs``: 546,391 instances, 37,136 nets and 180 ports, clean; 0 DRC
  markers and 0 antenna faults.

5 Own checks
============

``make signoff-revb-100mhz-own`` passed on the same database:

* scan shift: 914 flops on each of chains 0 to 6 and 123 on chain 7,
  0 wrong bits;
* reset from unknown on the routed netlist;
* clock figures: ``clk`` 3.303 ns and 0.362 ns at ss, 1.885 and 0.236
  ns at tt, 1.269 and 0.164 ns at ff; ``reg_clk`` 3.072 and 0.013 ns at
  ss; port registers within 0.191 ns of their mean at ss; the memory
  clock pins between 2.941 and 3.217 ns at ss;
* pin check against the grade: the 66 event pins on met3 on the lower
  third of the west edge in bus order at 2.72 um, ``evt_ready`` at
  557.94 um and ``evt_data[63]`` at 734.74 um; 114 other pins, 10 macros
  and the die area as in the grade;
* flat timing, one session a mode and corner: setup +0.163 ns and hold
  +0.395 ns at ss in ``func``, hold +0.089 ns at ff;
* budgets read from the level's SDC: samples 5.6 ns, ``evt_ready`` and
  the event outputs 6.1 ns, register port 18 ns;
* spare check, 490 spares in 26 clusters, none used.

``views-check`` passed in both modes at ss and ff (setup +0.165 ns,
hold +0.090 ns), with ``evt_ready`` at +0.269 ns at ss. ``views-models``
passed at ff (2.4 ps) and failed at ss (11.1 ps on ``scan_out[3]`` and
10.4 ps on ``scan_out[6]``), the open row of ``signoff/pending``.

6 Before and after
==================

The following table compares the level with the grade (G4) and with
revision B at 90 MHz (B4).

=============================  ==================  ==================  ==================
Figure                         B4 (90 MHz)         G4 (grade)          H1 (level)
=============================  ==================  ==================  ==================
Setup, worst, ss               +0.753 ns           +0.171 ns           +0.165 ns
``evt_ready`` at 6.1 ns, ss    +0.753 ns           +0.060 ns           +0.215 ns
Hold, worst, ff                +0.120 ns           +0.090 ns           +0.090 ns
Cells added and resized        72                  -                   66
Cells moved                    66                  -                   66
clk insertion, skew, ss        3.400, 0.507 ns     3.303, 0.362 ns     3.303, 0.362 ns
Power, workload, tt            158.6 mW            175.4 mW            175.4 mW
DEF MD5                        ``031c36de...``     ``e7d658c8...``     ``e47ed1ce...``
=============================  ==================  ==================  ==================

Not run: useful skew and the output stage rewrite, which the path did
not need (``runs/grade_g3.rst``).
