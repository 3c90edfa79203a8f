.. ------------------------------------------------------------------
.. models_v2.rst : models written with one constraint left out
.. ------------------------------------------------------------------

===========================================================
V2: Models Written with One Kind of Constraint Left Out
===========================================================

1 What ran
==========

Run V1 (``runs/models_v1.rst``) found that the model writer adds a
constant to each late clock-to-output table, which the writer's early
tables and the timer do not have. V2 looked for the input of the
writer's session that brings it. It was ``make views-models-variants``
at commit fb3e20a on the 100 MHz grade's layout of run G1 (DEF MD5
``c59ee03a4a0cef8f663f9c851cc0cbcb``) at ss_100C_1v60, with the grade's
views built beside run G2.

The target writes the model again in the session of
``flow/write_views.tcl`` (routed database, the corner's cell and memory
views, the model SDC, the view SPEF), once from the model SDC as
written and once with each of the following left out
(``flow/models_variant.tcl``):

* both clock uncertainties (2 lines of the SDC);
* the exceptions, ``set_max_delay`` and ``set_false_path`` (6 lines);
* the transition limit (1 line);
* the case analysis on the test controls (1 line);
* the port load (1 line);
* ``set_propagated_clock``, which leaves the clocks ideal (1 line);
* the SPEF, so that the nets have no parasitics;
* both the propagated clocks and the SPEF.

The target fails when a variant leaves out no line. Each model's late
table less its early table is then printed at the first table point
(clock slew 0, the pin's own load), over the 212 clock-to-output arcs
of the outputs (``flow/models_offsets.py``). The script was seen to
fail on a memory view, which has no such arcs, and on a model with the
early groups' ``sdf_cond`` removed.

2 Result
========

The target printed (ps)::

    model               arcs largest ps smallest ps  arc with the largest
    view                 212      10.91        0.95  evt_data[39] cell_rise from clk
    as_written           212      10.91        0.95  evt_data[39] cell_rise from clk
    no_uncertainty       212      10.91        0.95  evt_data[39] cell_rise from clk
    no_exceptions        212      10.91        0.95  evt_data[39] cell_rise from clk
    no_max_transition    212      10.91        0.95  evt_data[39] cell_rise from clk
    no_case_analysis     212      10.91        0.95  evt_data[39] cell_rise from clk
    no_load              212      10.91        0.95  evt_data[39] cell_rise from clk
    ideal_clocks         212       2.80        0.00  scan_out[5] cell_rise from clk
    no_spef              212       5.21        1.72  reg_rdata[30] cell_fall from reg_clk
    ideal_clocks_no_spef   212       1.56        0.00  reg_rdata[30] cell_fall from reg_clk

What it shows:

* The model written again from the model SDC equals the delivered view
  in these offsets, so the variants start from the view's own session.
* None of the uncertainties, exceptions, transition limit, case
  analysis or port load changes the offset. With V1's finding on the
  derates, no constraint of the SDC other than the clocks brings it.
* It comes mostly with the propagated clocks and the parasitics: with
  ideal clocks the largest offset falls from 10.91 to 2.80 ps, and
  without the SPEF to 5.21 ps.
* It does not vanish with neither: with ideal clocks and no parasitics
  the late tables still lie up to 1.56 ps above the early ones. The
  writer's late side therefore computes delays that its early side and
  the timer do not, and the difference is larger with the clock tree
  and with the wires. The writer's own code was not read.

3 Decision
==========

No constraint can be changed to remove the offset, since none of them
brings it. The models stay as delivered, and the row
``views-models-ss_100C_1v60`` stays in ``signoff/pending`` with this run
named. The revisions A, B, A1 and B1 were not run here; V1 gave the same
kind of offset on revision A.
