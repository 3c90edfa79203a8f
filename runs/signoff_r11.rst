.. ------------------------------------------------------------------
.. signoff_r11.rst : release 1.1, both revisions from a clean clone
.. ------------------------------------------------------------------

=====================================================
R11: Release 1.1, Both Revisions from a Clean Clone
=====================================================

1 What ran
==========

R11 was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit 9c9dcd4, the release commit, with the build folder empty. It
synthesized the RTL, built revision A's layout to GDS with the spare
cells (synthesis in 6 seconds, synthesis to GDS in about 1.5 minutes on
8 threads), ran the own checks on it and its whole sign-off with
``--release``, then ran revision B's ECO on revision A's routed
database, the own checks on revision B and its whole sign-off with
``--release``. It took 83 minutes 55 seconds and ended with status 0.
The DRC check took 2,292 and 2,332 seconds, against 1,286 in R10, since
the continuous-integration run and the model probe of V1 shared the
machine with it.

The layout pictures that the build drew equal the committed
``doc/layout_routed.png`` and ``doc/layout_revb.png`` byte for byte, and
every figure of both sign-off runs equals R10's and B4's.

2 Own checks
============

The own checks passed on both databases. The following lines come from
the run's log, revision A first.

::

    scan_shift_tb: PASS, 8 chains
    reset_xcheck_tb: PASS
    clock clk      ss_100C_1v60  sinks  6460  insertion 3.399 ns (limit 3.50)  skew 0.507 ns (limit 0.60)  pass
    clock reg_clk  ss_100C_1v60  sinks   129  insertion 3.113 ns (limit 3.50)  skew 0.017 ns (limit 0.60)  pass
    clock clk      tt_025C_1v80  sinks  6460  insertion 1.946 ns (limit 3.50)  skew 0.333 ns (limit 0.60)  pass
    clock clk      ff_n40C_1v95  sinks  6460  insertion 1.302 ns (limit 3.50)  skew 0.220 ns (limit 0.60)  pass
    check_floorplan: all passed
    spares-check: 6_final.odb, 490 spares in 26 clusters, pass

    cells_added 72
    cells_removed 231
    cells_resized 0
    cells_moved 66
    verdict pass
    scan_shift_tb: PASS, 8 chains
    reset_xcheck_tb: PASS
    clock clk      ss_100C_1v60  sinks  6460  insertion 3.400 ns (limit 3.50)  skew 0.507 ns (limit 0.60)  pass
    clock reg_clk  ss_100C_1v60  sinks   129  insertion 3.113 ns (limit 3.50)  skew 0.017 ns (limit 0.60)  pass
    eco_check: all passed
    timing func  ss_100C_1v60  setup wns    0.707 ns  tns     0.000 ns  pass
    timing func  ff_n40C_1v95  hold  wns    0.118 ns  tns     0.000 ns  pass
    budgets: all groups at their budgets
    spares-check: 6_final.odb, 490 spares in 26 clusters, pass

3 Sign-off of revision A
========================

``signoff run signoff/defect_detector.toml --release`` ended::

    PASS  drc          3 of 3 items passed, 2292 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pixel_msps=90.001 synth_cells=23680 die_area_um2=8.6286e+06 core_area_um2=8.5022e+06 cell_area_um2=4.3178e+05 wire_length_um=2.436e+06 power_mw=158.59 period_ns=11.111 setup_slack_ns=0.78043 hold_slack_ns=0.12178 timed_endpoints=37034 exceptions=14 excepted_endpoints=2712 max_delays_ns=71.111
    SIGNOFF PASS defect_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Items of its report (``report.json``), shortened::

    slack   setup/func/ss_100C_1v60   0.78043 ns (at least 0), u_noise_estimator.group_zero9$_DFFE_PP_/Q to u_noise_estimator.group_slot[2].group_column[15]$_DFFE_PP_/D
    slack   hold/func/ff_n40C_1v95    0.12178 ns (at least 0), u_resampler.prev_low_s3[14]$_DFFE_PP_/Q to u_resampler.prev_arc_s4[17]$_DFFE_PP_/SCD
    slack   output_setup/func/ss_100C_1v60  2.1496 ns (at least 0), u_row_window.window[179]$_DFF_P_/Q to scan_out[4]
    clocks  port_skew/func/ss_100C_1v60/clk  0.29531 ns (at most 0.5), u_noise_estimator.next_word[14]$_DFFE_PP_/CLK at 2.806, mean 3.101; 0 of 100 port registers over
    clocks  slew/func/tt_025C_1v80    106.93 ps (at most 150); 0 of 6569 pins over
    ir      drop/VPWR                 0.11511 % (at most 3), 2.07 mV at clk_trunk_23_0
    ir      drop/VGND                 0.054111 % (at most 3), 0.974 mV at u_noise1.u_macro
    power   total                     158.6 mW on the run test=workload, mode func, corner tt_025C_1v80
    goals   die_area_um2              8.6286e+06 (at most 8.63e+06)

4 Sign-off of revision B
========================

``signoff run signoff/defect_detector_revb.toml --release`` ended::

    PASS  frozen       6 of 6 items passed, 353 s
    PASS  drc          3 of 3 items passed, 2332 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixel_msps=90.001 synth_cells=23680 die_area_um2=8.6286e+06 core_area_um2=8.5022e+06 cell_area_um2=4.31e+05 wire_length_um=2.406e+06 power_mw=158.58 period_ns=11.111 setup_slack_ns=0.75283 hold_slack_ns=0.12049 timed_endpoints=37034 exceptions=14 excepted_endpoints=2712 max_delays_ns=71.111 cells_touched=72
    SIGNOFF PASS defect_detector_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

Items of its report, shortened::

    slack   setup/func/ss_100C_1v60   0.75283 ns (at least 0), evt_ready to u_event_fifo.evt_data[6]$_DFFE_PP0P_/D
    slack   hold/func/ff_n40C_1v95    0.12049 ns (at least 0), reg_wdata[14] to u_reg_bridge.wdata_pin[14]$_DFF_P_/D
    slack   output_setup/func/ss_100C_1v60  2.0105 ns (at least 0), u_event_fifo.evt_valid$_DFFE_PP0P_/Q to evt_valid
    clocks  port_skew/func/ss_100C_1v60/clk  0.29511 ns (at most 0.5); 0 of 100 port registers over
    frozen  logic, clock_tree, outline, pins, pin_order: 0 changes each
    goals   cells_touched             72 (at most 1000)
    goals   cells_moved               66 (at most 2000)

5 Release 1.0 from its commit
=============================

After R11, a fresh clone of commit e6bbafb (release 1.0) ran ``make
flow-final flow-clock`` with an empty build folder. It reached GDS in
2 minutes 31 seconds with status 0, and its clock figures at ss were
those of R7::

    clock clk      ss_100C_1v60  sinks  6418  insertion 3.341 ns (limit 3.50)  skew 0.416 ns (limit 0.60)  pass
    clock reg_clk  ss_100C_1v60  sinks   123  insertion 2.913 ns (limit 3.50)  skew 0.008 ns (limit 0.60)  pass

Its sign-off was not run again.

6 Result
========

Release 1.1 is signed off at both levels from its commit: both
configurations reach ``SIGNOFF PASS`` with ``--release``, the record
check finds every figure of ``runs/signoff.csv`` (written by R10 and B4)
within its bound, and the own checks pass. The project's own row for
the Liberty models at ss stays in ``signoff/pending`` (``runs/models_v1.rst``);
sign-off has no check of that name, so the row did not change its
verdict.
