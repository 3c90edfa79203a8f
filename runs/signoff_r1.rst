.. ------------------------------------------------------------------
.. signoff_r1.rst : sign-off of the routed partition
.. ------------------------------------------------------------------

=====================================
R1: sign-off of the routed partition
=====================================

What ran
========

Commit 96a12d3: synthesis, the layout flow to GDS (``make flow-final``,
about 3 minutes), the clock figures (``make flow-clock``), then the whole
sign-off command with ``--record`` on ten cores (45 minutes; the rule
deck took 2,711 s of it). Both modes, ``func`` and ``shift``, at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, on parasitics extracted
with the kit's max, nom and min rules, 5% OCV.

Report lines
============

Verdict::

    SIGNOFF PASS defect_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures written to ``runs/signoff.csv``::

    bench_pixel_msps=90.001 synth_cells=23680 die_area_um2=8.6286e+06 core_area_um2=8.5022e+06
    cell_area_um2=4.2323e+05 wire_length_um=2.3607e+06 power_mw=157.84 period_ns=11.111
    setup_slack_ns=0.66678 hold_slack_ns=0.099999 timed_endpoints=37036 exceptions=14

Worst paths (``slack`` check)::

    setup/func/ss_100C_1v60   0.66678 ns  u_kernel_bump.row_offset[1].col_offset[3].pre_sum[1]/Q
                                          to u_kernel_bump.row_offset[1].col_offset[3].part_low[14]/D
    output_setup/func/ss      1.785 ns    u_noise_estimator.next_word[14]/Q to scan_out[6]
    hold/func/ff_n40C_1v95    0.099999 ns reg_wdata[0] to u_reg_bridge.wdata_pin[0]/D
    removal/func/ff_n40C_1v95 0.16099 ns  u_reg_rst_sync.stage2/Q to u_reg_bridge.u_ack_sync.stage2/RESET_B
    hold/shift/ff_n40C_1v95   0.099999 ns reg_wdata[0] to u_reg_bridge.wdata_pin[0]/D
    min_period/func/ss        9.155 ns    u_noise0.u_macro/clk0

Clock tree (``clocks`` check, and the flow's own clock figures)::

    port_skew/func/ss_100C_1v60/clk      0.1594 ns (at most 0.5), 0 of 100 port registers over
    slew/func/tt_025C_1v80               100.66 ps (at most 150), 0 of 6521 pins over
    clock clk      ss_100C_1v60  sinks 6418  insertion 3.146 ns (limit 3.50)  skew 0.434 ns (limit 0.60)
    clock reg_clk  ss_100C_1v60  sinks  123  insertion 2.739 ns (limit 3.50)  skew 0.014 ns (limit 0.60)
    clock clk      ff_n40C_1v95  sinks 6418  insertion 1.204 ns (limit 3.50)  skew 0.187 ns (limit 0.60)
    clock reg_clk  ff_n40C_1v95  sinks  123  insertion 1.033 ns (limit 3.50)  skew 0.007 ns (limit 0.60)

Layout::

    drc      ran 236 KLayout rules: 0 violations; 0 shapes of the database missing from the GDS
    lvs      compared 543445 instances, 35020 nets and 180 ports; 0 opens, 0 shorts
    antenna  0 nets break an antenna rule
    routing  0 of 34874 signal nets open, 0 violations, 0 nets above met4
    ir       VPWR 0.0985 % (at most 3), VGND 0.054 %; static, ideal supplies on the met5 pins
    power    157.8 mW on the workload run, mode func, tt_025C_1v80

Notes that sign-off prints and that stay open
=============================================

- Five mutants survive (``mutants`` check); they are listed in
  ``mutants_m1.rst`` and in the README's open items.
- The ``rtl`` check rests 919 of 20,251 compare points (kernel sums) on
  20,000 random cycles rather than a proof.
- Density was not checked, since the partition carries no metal fill.
- The memories are black boxes in DRC and LVS, and their power is what
  their Liberty states.
- Global routing ended with 13 tracks over the adjusted capacity on 12
  gcell edges, each with free tracks; detailed routing ended with 0
  violations.

Own checks on the routed database
=================================

``make signoff-own`` on the R1 layout (commit 3045797):

- Scan shift on the routed netlist: 8 chains, 7,376 shift cycles of
  40 ns; chains 0 to 6 measured 914 flops each and chain 7 123, 0 wrong
  bits.
- Reset from unknown on the routed netlist (``6_final.v``): 8,397 edges
  checked, 339 records, 112 register accesses, no unknown control
  output.
- Clock figures as in the table above. With the skew limit set to
  0.1 ns the script printed ``FAIL`` for clk and exited 1.
- Floorplan check: its first run on the routed database failed 11
  items, counting filler and decap cells as logic (utilization 0.965)
  and stopping each chain at the first delay cell that hold repair had
  put on a scan link. With both mended it passes: utilization over the
  L 0.466 with filler and decap aside, 8 chains, 6,521 of 6,521 flops on
  a chain, no chain ending on a synchronizer's first stage.
