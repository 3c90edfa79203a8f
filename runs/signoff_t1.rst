.. ------------------------------------------------------------------
.. signoff_t1.rst : first whole sign-off on a routed trial layout
.. ------------------------------------------------------------------

==================================
T1: first sign-off, routed trial
==================================

What ran
========

The whole sign-off command on a routed layout built from scratch copies
of the clock-tree and routing scripts, before they were committed, with
metal fill on met1 to met5 (the flow's default fill step).

Report lines
============

Verdict ``SIGNOFF FAIL``: 26 checks passed; ``slack``, ``drc`` and ``lvs``
failed, and ``record`` stopped for want of ``runs/signoff.csv``::

    drc   gds/wires  5 shapes of the database are missing from the GDS:
                     met1 fill, which belongs on layer 36/28, met2 fill ... 41/28,
                     met3 fill ... 34/28, met4 fill ... 51/28, met5 fill ... 59/28
    lvs   gds/wires  (the same 5 shapes)
    slack hold/shift/ss_100C_1v60  -0.75 ns, 42 endpoints; paths from the
                     reg_clk registers of the register bridge to the clk
                     synchronizers, and back
    slack setup/func/ss_100C_1v60  +0.41562 ns, evt_ready to
                     u_event_fifo.evt_data[34]/D
    record run       runs/signoff.csv has no row for defect_detector

Diagnosis
=========

- Fill: the GDS merge took the fill shapes with datatype 28 but, having
  no layer-map entry for them, numbered their layers 5, 7, 9, 11 and 13
  in turn. The database's fill therefore had no counterpart on the kit's
  fill layers. Fill on met5 also broke the plan's rule that met5 carries
  the grid only.
- Hold in shift: the shift constraints timed the crossings between
  ``clk`` and ``reg_clk``, both pulsed at 40 ns, as synchronous paths
  with a hold check. In shift no chain crosses between the clocks
  (chains 0 to 6 on ``clk``, chain 7 on ``reg_clk``), and every crossing
  flop takes its scan input while ``scan_en`` is high, so the crossing
  data inputs carry nothing that is captured.

Fixes
=====

- No metal fill in the partition (``USE_FILL = 0``); density is left to
  the top level, which fills the whole die. Sign-off notes that density
  was not checked.
- ``constraints/shift.sdc`` bounds each crossing by one shift period
  (``set_max_delay 40 -ignore_clock_latency``) and drops the hold check
  between the two clocks, as the functional mode does.
- A recorded run writes ``runs/signoff.csv``.

Run R1 is the result after these fixes.
