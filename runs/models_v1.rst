.. ------------------------------------------------------------------
.. models_v1.rst : probe of the models' late clock-to-output tables
.. ------------------------------------------------------------------

=====================================================
V1: Probe of the Models' Late Clock-to-Output Tables
=====================================================

1 What ran
==========

``make views-models`` fails at ss because some late clock-to-output
arcs of the Liberty models lie more than 10 ps above the timer on the
view netlist and SPEF (``doc/integration.rst``, section 2.4). V1 was
``make views-models-probe`` at commit 71f37e3 on revision A's layout,
rebuilt from that commit (the same layout as R10's), at ss_100C_1v60.
It ran three steps:

* in a session like the model writer's (routed database, the corner's
  cell and memory views, the model SDC, the view SPEF), a second model
  with every derate removed, and the timer's late and early arrival at
  four outputs with no derate and no load, at clock slews of 0, 0.01,
  0.028 and 0.63 ns (``flow/models_probe.tcl``);
* the open timer's own model from the view netlist, SPEF and model SDC
  (``flow/models_open.tcl``);
* the values of the three models and the timer side by side at a clock
  slew of 0 and no external load (``flow/models_compare.py``). The
  comparison was seen to fail on a probe log without the ports' lines
  and on a port that no model has.

The same rebuild gave ``make views-models`` the same verdict as in
R10: 690 arcs, worst difference +11.6 ps, fail.

2 Result
========

The comparison printed (ns; the last column is the flow's late value
less the timer's late value)::

    port           table      flow late flow early no derate late no derate early open model timer late timer early late-timer ps
    evt_valid      cell_rise    6.22910    6.21815        6.22910         6.21815    6.21855    6.21853     6.21853         +10.6
    evt_valid      cell_fall    6.04439    6.03467        6.04439         6.03467    6.03520    6.03504     6.03504          +9.3
    evt_data[26]   cell_rise    5.45933    5.45020        5.45933         5.45020    5.44951    5.45057     5.45057          +8.8
    evt_data[26]   cell_fall    5.47525    5.46452        5.47525         5.46452    5.46367    5.46489     5.46489         +10.4
    scan_out[4]    cell_rise    6.15810    6.14690        6.15810         6.14690    6.14808    6.14727     6.14727         +10.8
    scan_out[4]    cell_fall    6.11587    6.10673        6.11587         6.10673    6.10766    6.10710     6.10710          +8.8
    reg_ack        cell_rise    5.09966    5.09413        5.09966         5.09413    5.09525    5.09585     5.09585          +3.8
    reg_ack        cell_fall    5.07668    5.07496        5.07668         5.07496    5.07582    5.07668     5.07668          +0.0

What it shows:

* The derates do not reach the clock-to-output tables: the model
  written without them has the same values.
* In the writer's own session the timer's late and early arrivals at
  these outputs are equal at every probed clock slew, since without
  derates both follow the same path. The early tables hold them within
  1.7 ps.
* The late tables lie above the early ones by the same amount at every
  point of the table. For ``evt_valid`` rising it is 10.95 ps at all
  nine pairs of clock slew and load. The offset is 9.1 to 11.2 ps on the
  three ``clk`` outputs and 1.7 and 5.5 ps on ``reg_clk``'s ``reg_ack``. It is
  therefore added to the whole table, and it does not come from the
  clock slew axis. The timer's arrivals at clock slews of 0.01 and
  0.028 ns (6.22266 and 6.23022 ns for ``evt_valid`` rising) show how
  far a slew would have to move to account for it.
* The open timer's model gives the timer's value within 1.2 ps at the
  pin's own capacitance. But its setup and hold arcs are scalars, and
  its clock-to-output tables have no clock-slew axis, so the clock slew
  that a top level brings to the pin would be lost (0.43 ns a
  nanosecond of slew at ss, from the flow's model). It does not replace
  the flow's model.

3 Decision
==========

The excess comes from the model writer's late clock-to-output tables,
as a constant added to each table. Why the writer adds it was not found
from outside the writer. It is pessimistic for setup at the top level
by 11.6 ps at most (revision A; 11.2 ps in revision B), and it does not
touch hold, whose early tables match. The models are delivered as they
are, and ``views-models`` at ss stays in ``signoff/pending``.
