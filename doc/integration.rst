.. ------------------------------------------------------------------
.. integration.rst : hand-off views and integration notes
.. ------------------------------------------------------------------

=====================================================
Spiral-Scan Defect Detector: Integration Notes
=====================================================

1 Overview
==========

The partition ``defect_detector`` is handed to the top level as a set of
views for each of two revisions. Revision A is the routed layout signed
off in run R7. Revision B is the top level's I/O ECO on revision A's
routed database, which moves the 66 event pins to the lower third of the
west edge and tightens the port budgets of the sample stream and the
event bus (``doc/spec.rst``, section 9). Both revisions are delivered
until the move of the capture block is approved.

2 Views
=======

2.1 Files
---------

``make views`` writes the views of revision A into ``build/views/revA``
and those of revision B into ``build/views/revB``. Revision A's views
come from ``base/6_final.*`` and the SDCs in ``constraints/``. Revision
B's come from ``revb/6_final.*``, beside it in the flow's results, and
the SDCs in ``constraints/revb/``. The following table lists the files of
one revision.

====================================  ==============================================
File                                  Contents
====================================  ==============================================
``defect_detector.gds``               merged layout, memories and cells included,
                                      with the pin shapes drawn on their metal
``defect_detector.lef``               abstract, with obstructions over the L only
``defect_detector_CORNER.lib``        timing model of the functional mode, one
                                      for each of ss_100C_1v60, tt_025C_1v80 and
                                      ff_n40C_1v95
``defect_detector_CORNER.spef``       parasitics at that corner
``defect_detector.v``                 flat netlist for timing
``func.sdc``, ``shift.sdc``           hand-off constraints of each mode
====================================  ==============================================

The views are built as follows.

* The GDS is the flow's merged GDS with each pin shape of the top cell
  (datatype 16) copied onto the drawing of its metal (datatype 20). On
  sky130 a top-level wire that stops at a pin's edge could otherwise
  miss the drawn metal. Revision A has 78 pin shapes on met2, 100 on met3
  and 175 on met5, and revision B 12 on met2, 166 on met3 and 175 on
  met5.
* The abstract is a block of 3,592.60 by 2,401.76 um, the bounding box of
  the L. Every layer from nwell to met5 is obstructed over the L, and the
  notch of 1,250.28 by 1,071.68 um at the north-east corner is free. The
  abstract writer obstructs the whole bounding box, so each obstruction
  is cut back to the outline after it is written.
* The SPEF is extracted from the routed database with the kit's calibre
  rules, maximum at ss, nominal at tt and minimum at ff, one corner a
  session, as ``make flow-clock`` extracts it.
* Each Liberty model is written in a session of its own that loads only
  its corner, from the functional hand-off SDC without its
  ``set_driving_cell`` line. With several corners loaded, a model takes
  the slow corner's clock-to-output at the fast one too, and a driving
  cell would be counted into every arc. The model leaves out the
  bounds between ``clk`` and ``reg_clk``, which concern internal paths
  only.
* The netlist is written from the routed database without the fill and
  tap cells, which have no timing view. The antenna diodes stay (81 in
  revision A, 64 in revision B).

2.2 Hand-off SDC
----------------

The project's SDCs measure the reference of the port budgets on the
routed clock tree through a procedure of the sign-off installation
(``at_mean_arrival``), and read two switches of the layout flow. The
hand-off SDC of each mode stands alone. It is written by
``flow/handoff_sdc.tcl``, which reads the mode's SDC with the routed
database, the three corners and their parasitics loaded, as sign-off
reads it. Both switches are unset, so the scan controls are held by case
analysis in ``func`` and revision A's SDC keeps its own budgets. The
script then writes the SDC again with these changes.

* Each clock's budgets count from the clock pin of a named register,
  given as ``-reference_pin``. It is the register that ``at_mean_arrival``
  takes with all three corners loaded, the one nearest the clock's mean
  arrival at every corner.
* The budgets are numbers, and the switches are settled.
* A comment above each reference gives, at each corner, the arrival at
  the reference, the clock's mean arrival over its registers and the
  mean arrival at its port registers.

A reference register keeps sign-off's definition of the budgets at every
corner in one file. An explicit latency would need one SDC for each
corner, since the mean arrival of ``clk`` runs from 1.144 ns at ff to
3.065 ns at ss. Sign-off itself reads one corner a session and takes the
register nearest the mean at that corner. On the layout of run R6, every
port path's setup and hold slack at ss and ff, in both modes, was within
4 ps of the slack given by the project's SDC with that per-corner
choice. That comparison was not repeated on R7's layout.

The hand-off SDC needs the view netlist, since its reference pins lie
inside it. A top that times the partition by its Liberty model reads no
budgets, because the model's arcs hold the partition's side of each port
path, clock tree included.

2.3 Building and checking
-------------------------

``make views`` builds the views of both revisions. Revision B's views
depend on its database, so that without it the command stops with an
error. ``make views VIEW_REVISIONS=revA`` builds revision A's alone, and
first rebuilds revision A's database where ``make flow-final`` would.
With ``-j4`` the views of both revisions took 80 seconds.

``make views-check`` reads each hand-off SDC in a plain OpenSTA session
with the view netlist, the kit's Liberty of one corner, the memory's
Liberty and the view SPEF, for each revision and mode at ss and ff. It
fails on a read error or a warning while the views are read, on an
unconstrained endpoint or a missing output delay, on a port that carries
data without a setup check, and on a negative slack. The log of each
session is ``build/views/REVISION/check_MODE_CORNER.log``, with the worst
paths and the slack of each port bus. The asynchronous resets have no
input delay and are bounded by ``set_max_delay`` instead.
``VIEW_REVISIONS=revA`` limits the check to revision A, and
``VIEW_CHECK_SDC=FILE`` reads another SDC in place of the hand-off SDC.

The following table gives the check of both revisions at commit
26a04e4, with the worst path of each session.

========  =====  ==============  ==========  =========
Revision  Mode   Corner          Setup (ns)  Hold (ns)
========  =====  ==============  ==========  =========
A         func   ss_100C_1v60    +0.125      +0.460
A         func   ff_n40C_1v95    +4.202      +0.091
A         shift  ss_100C_1v60    +12.770     +0.460
A         shift  ff_n40C_1v95    +17.398     +0.091
B         func   ss_100C_1v60    +0.126      +0.461
B         func   ff_n40C_1v95    +3.288      +0.105
B         shift  ss_100C_1v60    +12.634     +0.461
B         shift  ff_n40C_1v95    +17.347     +0.105
========  =====  ==============  ==========  =========

The views' parasitics are more pessimistic than sign-off's, which gave
+0.316 ns of setup (func, ss) and +0.113 ns of hold (ff) to revision A
in R7, and +0.315 ns and +0.112 ns to revision B in B2. The following
table gives the worst port paths of ``func`` in the same sessions.

==================  ==================  ==================  ==================  ==================
Ports               A, setup at ss      A, hold at ff       B, setup at ss      B, hold at ff
==================  ==================  ==================  ==================  ==================
``evt_ready``       +1.180              +0.312              +0.218              +0.263
``evt_data``        +2.863              +0.451              +2.278              +0.373
``evt_valid``       +2.135              +1.025              +2.083              +0.654
``smp_data``        +4.635              +0.091              +3.435              +0.108
==================  ==================  ==================  ==================  ==================

Each revision is checked at its own budgets, so revision B's event and
sample paths have 1.1 and 1.2 ns less room than revision A's.

3 Pins
======

3.1 Revision A
--------------

The die is an L in a bounding box of 3,592.60 by 2,401.76 um, with its
inner corner at (2,342.32, 1,330.08) um. The following table gives the
signal pins as read from the routed database. Positions are pin centres
from the die's south-west corner, and each run goes in the direction
given from its first pin.

==============================  =================  =====  ======  ===============  ======================  =========
Pins                            Edge               Layer  Pitch   First pin        First pin at (um)       Direction
                                                          (um)
==============================  =================  =====  ======  ===============  ======================  =========
``clk``, ``rst_n``              notch, vertical    met3   2.72    ``clk``          (2,341.52, 1,339.94)    north
``smp_valid``, ``smp_sot``,     notch, vertical    met3   2.72    ``smp_valid``    (2,341.52, 1,355.58)    north
``smp_sof``
``smp_data[0]`` to ``[11]``     notch, horizontal  met2   2.76    ``smp_data[0]``  (2,352.21, 1,329.56)    east
``evt_ready``, ``evt_valid``,   south              met2   2.76    ``evt_ready``    (39.79, 0.25)           east
``evt_data[0]`` to ``[63]``
register port, 77 pins          west               met3   2.72    ``reg_clk``      (0.40, 2,361.98)        south
scan, 18 pins                   west               met3   2.72    ``scan_mode``    (0.40, 2,132.14)        south
==============================  =================  =====  ======  ===============  ======================  =========

The register port runs ``reg_clk``, ``reg_rst_n``, ``reg_req``,
``reg_we``, ``reg_addr[0]`` to ``[7]``, ``reg_wdata[0]`` to ``[31]``,
``reg_ack`` and ``reg_rdata[0]`` to ``[31]``. The scan run is
``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]`` and ``scan_out[0]``
to ``[7]``, and ends at 2,085.90 um. The event run ends with
``evt_data[63]`` at 219.19 um.

Pins on met2 are 0.14 by 0.49 um and pins on met3 0.80 by 0.30 um. Pins
on the notch's edges stand back from the notch by the layer's spacing to
wide metal, 0.40 um on the vertical edge and 0.28 um on the horizontal
one, because the router takes the notch for an obstruction. The capture
block or the top's wiring must bridge that gap.

3.2 Revision B
--------------

Revision B moves only the 66 event pins. They keep their order as seen
from the south-west corner and move to the west edge, on met3 at the
2.72 um pitch and 0.80 by 0.30 um size of the other west-edge pins. The
following table gives their places, read from revision B's routed
database. The pin centres lie 0.40 um inside the west edge, and pin k of
the run (``evt_ready`` is 0, ``evt_valid`` 1 and ``evt_data[i]`` i + 2)
lies at 557.94 + 2.72 k um above the die's bottom edge.

====================  ======  ==============  ==================
Pin                   Run     Centre (um)     Top of shape (um)
====================  ======  ==============  ==================
``evt_ready``         0       (0.40, 557.94)  558.09
``evt_valid``         1       (0.40, 560.66)  560.81
``evt_data[0]``       2       (0.40, 563.38)  563.53
``evt_data[63]``      65      (0.40, 734.74)  734.89
====================  ======  ==============  ==================

The top of the highest shape lies 65.7 um below the third of the die's
height (800.59 um), and the lowest pin of the scan run lies at 2,085.90
um. Every other pin keeps its shape, layer and place, and the south edge
then carries no pins.

4 Supplies
==========

The supply pins are the met5 straps of the partition's grid, which the
top level joins from its own grid layer. The following table gives
them.

=======  =====  ======  ===========  ============  ===========================
Net      Layer  Straps  Width (um)   Pitch (um)    Lowest strap, centre (um)
=======  =====  ======  ===========  ============  ===========================
VPWR     met5   87      1.60         27.20         38.08
VGND     met5   88      1.60         27.20         24.48
=======  =====  ======  ===========  ============  ===========================

The straps run east and west, VPWR and VGND alternating 13.6 um apart.
Below the notch, 48 straps of each net run from 10.12 to 3,582.48 um.
Above it, 39 VPWR and 40 VGND straps run from 10.12 to 2,340.72 um.

Static drop must stay within 3% per rail. Sign-off measured the
partition's own drop with ideal supplies on its met5 pins, at the power
of the bench's workload at tt, 157.7 mW with each memory counted at
6 mW. The top level's grid may therefore drop the rest of the 3% up to
those pins, as the following table gives. Revision B keeps the grid.

=====  ==================  ==================  ============  ==========================
Rail   Revision A (R7)     Revision B (B2)     Limit         Left for the top level
=====  ==================  ==================  ============  ==========================
VPWR   0.117%, 2.11 mV     0.117%, 2.11 mV     3%, 54 mV     2.88%, 51.9 mV
VGND   0.054%, 0.97 mV     0.054%, 0.97 mV     3%, 54 mV     2.94%, 53.0 mV
=====  ==================  ==================  ============  ==========================

5 Clocks
========

``clk`` enters on met3 at the notch's vertical edge, about 1 mm east of
the centroid of the L, and ``reg_clk`` on met3 at the top of the west
edge. Each tree is built in the partition and rooted at its pin. The
following table gives the late arrival at the register and memory clock
pins, insertion being the latest of them, and the window of the port
registers. The figures were measured by ``make flow-clock`` (revision A,
run R7) and ``make eco-clock`` (revision B), one corner a session on
extracted parasitics. Where revision B differs, its figure is given
after the slash.

=========  ==============  ===========  ===========  =====  =================  ============
Clock      Corner          Insertion    Skew         Sinks  Port registers,    Mean
                           (ns)         (ns)                late (ns)          (ns)
=========  ==============  ===========  ===========  =====  =================  ============
clk        ss_100C_1v60    3.341/3.342  0.416/0.417  6,418  3.027 to 3.313     3.184/3.187
clk        tt_025C_1v80    1.893        0.268        6,418  1.680 to 1.865     1.773/1.774
clk        ff_n40C_1v95    1.267        0.187        6,418  1.117 to 1.250     1.177/1.178
reg_clk    ss_100C_1v60    2.913        0.008        123    2.905 to 2.913     2.910
reg_clk    tt_025C_1v80    1.651        0.006        123    1.645 to 1.651     1.648
reg_clk    ff_n40C_1v95    1.105        0.004        123    1.101 to 1.105     1.103
=========  ==============  ===========  ===========  =====  =================  ============

``clk`` has 86 port registers and ``reg_clk`` 75. The 20 memory clock
pins arrive between 2.925 and 3.268 ns at ss (3.275 in revision B),
1.624 and 1.848 ns at tt, and 1.095 and 1.230 ns at ff. ``reg_clk`` is
delayed at its root towards the mean arrival of ``clk``. Revision B keeps
every clock buffer and clock gate, and the router's new wires near 20
clock nets move its figures by 1 to 7 ps.

6 Port budgets
==============

The following table gives the port budgets of both revisions in
``func``, each a maximum external delay with a minimum of 0.0 ns.

=====================================  ========  ============  ============
Ports                                  Clock     Revision A    Revision B
=====================================  ========  ============  ============
``smp_*`` (input)                      clk       4.4 ns        5.6 ns
``evt_valid``, ``evt_data`` (output)   clk       5.0 ns        6.1 ns
``evt_ready`` (input)                  clk       5.0 ns        6.1 ns
``scan_in[0]`` to ``[6]``,             clk       5.0 ns        5.0 ns
``scan_out[0]`` to ``[6]``
``reg_*`` (input and output)           reg_clk   18 ns         18 ns
``scan_in[7]``, ``scan_out[7]``        reg_clk   18 ns         18 ns
=====================================  ========  ============  ============

In ``shift`` every clocked port has 18 ns against a 40 ns period in
both revisions. The resets are bounded instead, as section 7 gives.

A budget counts from the clock's arrival at the partition's registers.
That arrival is taken as the mean over all of the clock's registers,
memories and clock gates aside, as sign-off measures it, and each
hand-off SDC names the register nearest that mean. A top that clocks its
own launching and capturing registers at that arrival has the whole
budget for its side of the path. The following table gives the arrivals,
each midway between early and late, as the hand-off SDCs state them.

========  =====================================  ======  ======  ======
Clock     Arrival                                ss      tt      ff
                                                 (ns)    (ns)    (ns)
========  =====================================  ======  ======  ======
clk       reference register, A and B            3.068   1.718   1.140
clk       mean of the registers, A               3.065   1.714   1.144
clk       mean of the 86 port registers, A       3.032   1.688   1.121
reg_clk   reference register, A and B            2.771   1.569   1.050
reg_clk   mean of the registers, A               2.771   1.569   1.051
reg_clk   mean of the 75 port registers, A       2.770   1.569   1.051
========  =====================================  ======  ======  ======

The reference registers are ``u_row_window.window[23]`` (revision A) and
``u_row_window.window[47]`` (revision B) for ``clk``, and
``u_reg_bridge.hold_wdata[1]`` for ``reg_clk`` in both, in both modes.
Revision B's means differ from revision A's by 3 ps at most. The
specification counts the budgets from the mean at the port registers.
Sign-off's mean over all registers lies 33 ps later at ss, 26 ps at tt
and 23 ps at ff for ``clk``, and within 1 ps for ``reg_clk``.

7 Resets and test
=================

7.1 Resets
----------

``rst_n`` resets the clk domain and ``reg_rst_n`` the reg_clk domain.
Both are active low, assert asynchronously and release through a
``reset_sync`` after two edges of their own clock. Samples are accepted
from the third ``clk`` edge after ``rst_n`` rises, and processing starts
at the first start of field after that. The register port samples
``reg_req`` from the third ``reg_clk`` edge after ``reg_rst_n`` rises,
so no acknowledge rises before the fourth. Either domain may be reset
alone, and the register bridge recovers. An access abandoned by a reset
may or may not have taken effect, and no register has a side effect on
read, so the top may repeat it.

In ``func`` the path from each reset pin is bounded to 11.111 ns without
clock latency, and has no hold check. In ``shift``, ``scan_mode``
bypasses the synchronizers, so that each reset reaches its whole domain
from the pin, and the bound is 20 ns.

7.2 Scan
--------

Full scan uses eight chains. Chains 0 to 6 hold the clk domain's flops,
914 each, and chain 7 the 123 flops of the reg_clk domain, so that no
chain crosses a clock domain. ``scan_en`` selects shift, and
``scan_mode`` bypasses the reset synchronizers and opens the clock
gates. Both are static, set before the clocks start and held for the
whole mode, at 0 in ``func`` and 1 in ``shift``. The hand-off SDC of
``func`` holds them at 0 by case analysis, as sign-off does, and that of
``shift`` at 1. In shift the tester pulses both clocks at 25 MHz.

8 Revision B
============

8.1 Touched cells
-----------------

The ECO counts the cells it touches against revision A's routed
database by instance name, fill and tap cells aside
(``eco_counts.txt`` in revision B's reports), and sign-off's ``frozen``
check counts them again. New cells take names that start with ``eco_``.
The following table gives the limits and both counts.

=============================  ==============  ==============  ==============
Cells                          Limit           ECO script      Sign-off (B2)
=============================  ==============  ==============  ==============
Added and resized, together    1,000           71              71
Moved                          2,000           66              66
Removed                        not limited     234             217
Rerouted nets                  not limited     586             861
=============================  ==============  ==============  ==============

The added cells are 71 buffers that repair placed on the new long wires.
The removed cells are 197 buffers and inverters that served the long
wires to the south edge (two of them an inverter pair left by synthesis
and remapping), 20 buffers and load cells that antenna repair had placed
on those wires, and 17 antenna diodes. Sign-off leaves the diodes out of
its count. The moved cells are the 66 port cells, now beside their pins.
No flip-flop, latch, clock gate, clock buffer or memory was added,
removed, resized or moved. The two net counts differ in what counts as a
rerouted net, since the script compares the database's wire encoding
and sign-off the routed shapes.

8.2 Equivalence and sign-off
----------------------------

Revision B is signed off by ``signoff/defect_detector_revb.toml``, which
includes the locked limits, adds revision B's port budgets, and freezes
logic, clock tree, outline, pins and pin order against revision A's
routed DEF, except the 66 event pins and the neighbour of ``scan_out[7]``
along the west edge. Its ``equiv`` and ``rtl`` checks compare the routed
netlist with revision A's synthesized netlist and with the frozen RTL.
The sign-off's ``sdc`` check holds each port to the first matching
budget entry, and in every arrangement tried that is revision A's
locked entry, so ``make eco-budgets`` reads revision B's SDC and checks
the sample budget of 5.6 ns and the event budgets of 6.1 ns itself.

9 Open items
============

* The ``sdc`` check of sign-off cannot hold revision B's tighter budgets
  (section 8.2); ``make eco-budgets`` stands in.
* The routed netlist of either revision is not proved equal to the RTL
  by the equivalence checker, which gives no answer at the copied clock
  gates. Sign-off's ``equiv`` check proves it equal to the synthesized
  netlist, and its ``rtl`` check rests 917 of 20,251 compare points on
  random simulation.
* The partition carries no metal fill, so the top level fills around it.
* Both revisions are delivered until the move of the capture block is
  approved.
