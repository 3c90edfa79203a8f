.. ------------------------------------------------------------------
.. signoff_r2.rst : sign-off from a clean checkout
.. ------------------------------------------------------------------

======================================
R2: sign-off from a clean checkout
======================================

What ran
========

A fresh clone of commit 71cc97f, with an empty home folder and only the
tool paths in the environment, ran ``make signoff``. Since R1 (commit
96a12d3) only documents, run records and the equivalence make include
had changed, so R2 repeats R1 from committed files alone. The target
synthesized the RTL, took the layout to GDS, ran the own checks on the
routed database (scan flush through the eight chains, reset from unknown
on the routed netlist, clock insertion and skew at ss and ff, floorplan
and pin checks) and then the whole sign-off command. It ended with exit
status 0 after 24 minutes 8 seconds of wall time. The rule deck took
1,341 s of the sign-off run.

Report lines
============

Verdict and figures::

    SIGNOFF PASS defect_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: bench_pixel_msps=90.001 synth_cells=23680 cell_area_um2=4.2323e+05 power_mw=157.84
             setup_slack_ns=0.66678 hold_slack_ns=0.099999 timed_endpoints=37036 exceptions=14

Own checks on the routed database::

    chain 0  clk      expected   914  measured   914  wrong bits 0   (chains 1 to 6 alike)
    chain 7  reg_clk  expected   123  measured   123  wrong bits 0
    reset_xcheck_tb: 8397 edges checked, 339 records, 112 register accesses
    clock clk      ss_100C_1v60  sinks  6418  insertion 3.146 ns (limit 3.50)  skew 0.434 ns (limit 0.60)  pass
    clock clk      ff_n40C_1v95  sinks  6418  insertion 1.204 ns (limit 3.50)  skew 0.187 ns (limit 0.60)  pass
    clock reg_clk  ss_100C_1v60  sinks   123  insertion 2.739 ns (limit 3.50)  skew 0.014 ns (limit 0.60)  pass
    ok    placed utilization over the L 0.466 within 0.40 0.60

Result
======

Every figure equals R1's, so the flow repeats exactly from a clean
checkout. The lock check is not applicable in a clone,
which lacks the locked files' source. The same five mutants survive as
in R1.
