.. ------------------------------------------------------------------
.. parasitics_x1.rst : hand-off parasitics against sign-off's
.. ------------------------------------------------------------------

=====================================================
X1: Hand-off Parasitics against Sign-off's Extraction
=====================================================

1 Finding
=========

With release 1.0, ``make views-check`` gave revision A +0.125 ns of
setup (``func``, ss), where sign-off gave +0.316 ns on the same layout.
The hand-off SPEF, the clock figures of ``make flow-clock`` and ``make
eco-clock`` and revision B's own timing all came from one extraction
script, run in the layout tool on its own database. X1 compared that
script with the script and command line that sign-off keeps in the
``parasitics`` folder of its runs (R9 for revision A, B3 for revision
B), and measured each difference on release 1.0's layout.

2 Differences
=============

Two differences were found.

* Cut resistance. Sign-off sets each cut layer to the resistance of the
  kit's nominal technology LEF at all three corners (mcon 9.3, via 4.5,
  via2 3.41, via3 3.41 and via4 0.38 ohm). Its help says that via
  resistance is as for ir, and that for ir resistances are the kit's,
  whatever set_layer_rc said (``signoff help timing``, ``signoff help
  layout``). The flow's database held the values that the platform's
  set_layer_rc leaves (mcon 9.249, via 4.5, via2 3.369, via3 0.377 and
  via4 0.0058 ohm). A DEF read with the platform's technology LEF has
  no cut resistance at all, since that LEF gives it per square.
* The extractor. Sign-off extracts in OpenROAD 26Q2 from the DEF. The
  script extracted in the layout tool, whose extractor gave 5.8% more
  capacitance than OpenROAD's on the same DEF, with the same rules and
  the same cut resistances.

Nothing else differed: the rules files (maximum at ss, nominal at tt,
minimum at ff), the corner definition and the SPEF options were the
same.

3 Measurements
==============

Each SPEF below was extracted from release 1.0's routed layout of
revision A at ss and timed by ``flow/check_views.tcl`` with the view
netlist and the hand-off SDC (``func``). Capacitance and resistance are
summed over all nets of the SPEF.

=====================================  ===========  ===========  =================
Extraction                             Total C      Total R      Setup, func, ss
                                       (pF)         (Mohm)       (ns)
=====================================  ===========  ===========  =================
Layout tool, database's cut R          452.12       4.258        +0.125
Layout tool, kit's cut R               452.12       4.303        +0.126
Layout tool from the DEF, kit's cut R  452.12       4.303        -
OpenROAD from the DEF, kit's cut R     427.35       4.422        +0.316
Sign-off's own SPEF (R9)               427.35       4.422        +0.316
=====================================  ===========  ===========  =================

The cut resistances account for 1 ps of the 191 ps, and the extractor
for the rest. The layout tool gave the same SPEF from its database and
from the DEF, so the difference lies in its extractor, not in its input.

4 Fix
=====

``flow/extract_rc.tcl`` now reads the routed DEF with the flow's LEFs in
an OpenROAD session, sets each cut layer to the resistance that it reads
from the kit's nominal technology LEF, and extracts with the corner's
rules. OpenROAD stands in for the layout tool at this step because the
layout tool's extraction was seen to differ from sign-off's, and
because OpenROAD cannot read the layout tool's database. One make rule
builds the SPEF of each corner for revision A and for revision B; the
views copy it, and the clock and timing scripts read it instead of
extracting.

At ss and ff, the new SPEF files of both revisions were byte for byte
those of sign-off's runs R9 and B3 but for the date line. The following
table gives ``make views-check`` before and after the fix, against
sign-off, on release 1.0's layouts.

==========  ======================  =========  =========  ==========
Revision    Figure                  Before     After      Sign-off
==========  ======================  =========  =========  ==========
A           setup, func, ss (ns)    +0.125     +0.316     +0.316
A           hold, ff (ns)           +0.091     +0.113     +0.113
B           setup, func, ss (ns)    +0.126     +0.315     +0.315
B           hold, ff (ns)           +0.105     +0.111     +0.112
==========  ======================  =========  =========  ==========

Each matches sign-off within 1 ps, against the 10 ps asked.

5 Clock figures
===============

The clock figures of release 1.0's revision A, measured again on the new
SPEF, are given in the following table in ns, before and after the fix.
The port register window is the farthest port register of ``clk`` from
the clock's mean arrival.

=========  ========  ==================  ==================  ==============
Clock      Corner    Insertion           Skew                Port window
                     before / after      before / after      before / after
=========  ========  ==================  ==================  ==============
clk        ss        3.341 / 3.381       0.416 / 0.454       0.192 / 0.204
clk        tt        1.893 / 1.929       0.268 / 0.294       0.120 / 0.133
clk        ff        1.267 / 1.291       0.187 / 0.189       0.084 / 0.078
reg_clk    ss        2.913 / 2.921       0.008 / 0.008       0.005 / 0.005
reg_clk    tt        1.651 / 1.663       0.006 / 0.005       0.003 / 0.003
reg_clk    ff        1.105 / 1.115       0.004 / 0.004       0.002 / 0.002
=========  ========  ==================  ==================  ==============

Revision B's figures moved alike (clk at ss: 3.342 / 3.390 ns insertion,
0.417 / 0.463 ns skew). The latest clock pin arrives 40 ps later at ss
on sign-off's extraction. Timed on the intermediate SPEF files of
section 3, the kit's cut resistances alone give 6 ps of that (3.347 ns;
the clock is routed on met3 and met4), and the extractor the other 34
ps. Release 1.0's clock figures in the README were therefore low by up
to 40 ps of insertion and 38 ps of skew, still within the 3.5 ns and
0.6 ns limits.
