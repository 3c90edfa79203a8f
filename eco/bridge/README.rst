.. ------------------------------------------------------------------
.. README.rst : register bridge mend
.. ------------------------------------------------------------------

=========================================
Register Bridge Mend
=========================================

1 The change
============

The reg_clk side of ``reg_bridge`` keeps two copies of clk-domain state,
each through a two-flop synchronizer: ``u_core_sync`` of ``core_alive``,
which ``BRIDGE.core_in_reset`` reads inverted, and ``u_ack_sync`` of the
acknowledge level ``ack_level``, which gates the start of a clk-domain
access. Neither synchronizer has a reset: ``reg_rst_n`` alone leaves both
showing the clk domain as it is, so the first access after it sees the
true run status and acknowledge. Both sources are cleared by ``rst_n``,
and each copy follows its source two ``reg_clk`` edges later. No other
reg_clk-side register holds clk-domain state; the read data of a
clk-domain access is loaded only after the synchronized acknowledge.

``rtl.patch`` ties the ``rst_n`` input of both synchronizer instances in
``reg_bridge.v`` high. It applies to each level's RTL: revision A's
(``rtl/``, also that of revision B and of both 100 MHz levels), metal
revision 1's (A1, B1 and revision C) and revision D's. ``make
bridge-src`` writes the copies to ``build/bridge/{a,m1,revd}/rtl`` and
each level's design file, with its RTL from its copy, to
``build/bridge/LEVEL/design.json``; ``design_file.py`` writes the design
files. The sign-off configurations read those design files, and their
``synth`` netlists are the mended RTL synthesized with each level's own
settings (``tools/bridge.mk``).

2 The layouts
=============

The layouts stay those of the RTL before the mend, and the mend reaches
them as a metal-only change on the routed and filled database of each
level's own flow, at the start of the final stage: ``change.txt`` lists
the four ``RESET_B`` pins, and ``flow/reset_mend.tcl`` moves each onto
the HI net of the nearest spare tie cell, routes the two nets that
changed anew and fails on any cell change or route or antenna
violation. Revisions B and B at 100 MHz, the ECO on revision A and on
the grade, and metal revisions A1 and B1 start from the mended
databases, so every level carries the mend.
