.. ------------------------------------------------------------------
.. integration.rst : hand-off views and integration notes
.. ------------------------------------------------------------------

=====================================================
Spiral-Scan Defect Detector: Integration Notes
=====================================================

1 Overview
==========

The partition ``defect_detector`` is handed to the top level as a set of
views for each of two revisions and their metal revisions. Revision A is the routed
layout signed off in run R10, with the spare cells of section 9.
Revision B is the top level's I/O ECO on revision A's
routed database, which moves the 66 event pins to the lower third of the
west edge and tightens the port budgets of the sample stream and the
event bus (``doc/spec.rst``, section 9). Both revisions are delivered
until the move of the capture block is approved. The same set of views
is written for metal revisions A1 and B1, made on revisions A and B
(section 10). Release 1.4 adds the speed grade at 100 MHz, a layout of
its own with revision A's outline and pins, and release 1.5 revision B
at 100 MHz, revision B's ECO on that layout (section 11). Every level
carries the register bridge mend of release 1.8 as a metal-only change
on its routed database (specification, section 16), and its views are
written from the mended database.

2 Views
=======

2.1 Files
---------

``make views`` writes the views of each revision into its own folder,
from the revision's routed database in the flow's results. A metal
revision takes the SDCs of the revision it was made on. The two levels
at 100 MHz take their databases from the grade's work folder
(``build/grade/flow``). The following table gives the sources of each
revision.

===========  ==============================  ==================  ===============================
Revision     Folder                          Database            SDCs
===========  ==============================  ==================  ===============================
A            ``build/views/revA``            ``base/6_final.*``  ``constraints/``
B            ``build/views/revB``            ``revb/6_final.*``  ``constraints/revb/``
A1           ``build/views/revA1``           ``a1/6_final.*``    ``constraints/``
B1           ``build/views/revB1``           ``b1/6_final.*``    ``constraints/revb/``
100 MHz      ``build/views/100mhz``          ``base/6_final.*``  ``constraints/100mhz/``
B, 100 MHz   ``build/views/revb_100mhz``     ``revb/6_final.*``  ``constraints/revb_100mhz/``
===========  ==============================  ==================  ===============================

The following table lists the files of one revision.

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
  met5. A1 and B1 have the pin shapes of A and B.
* The abstract is a block of 3,592.60 by 2,401.76 um, the bounding box of
  the L. Every layer from nwell to met5 is obstructed over the L, and the
  notch of 1,250.28 by 1,071.68 um at the north-east corner is free. The
  abstract writer obstructs the whole bounding box, so each obstruction
  is cut back to the outline after it is written.
* The SPEF is extracted as sign-off extracts it (``flow/extract_rc.tcl``,
  run X1): OpenROAD reads the routed DEF, each cut layer takes the
  resistance of the kit's nominal technology LEF, and the kit's calibre
  rules give maximum RC at ss, nominal at tt and minimum at ff, one
  corner a session. At ss and ff the files were byte for byte those of
  sign-off's runs but for the date line (X1, release 1.0's layouts). The
  clock figures and revision B's own timing read the same files. A1 and
  B1 are extracted the same way from their own routed DEFs.
* Each Liberty model is written in a session of its own that loads only
  its corner, from the functional hand-off SDC without its
  ``set_driving_cell`` line. With several corners loaded, a model takes
  the slow corner's clock-to-output at the fast one too, and a driving
  cell would be counted into every arc. The model leaves out the
  bounds between ``clk`` and ``reg_clk``, which concern internal paths
  only.
* The netlist is written from the routed database without the fill and
  tap cells, which have no timing view. The antenna diodes stay (143 in
  revision A and 124 in revision B, 52 of them spares in each). A1 and
  B1 have the diodes of A and B.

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
choice. That comparison was not repeated on later layouts.

The hand-off SDC needs the view netlist, since its reference pins lie
inside it. A top that times the partition by its Liberty model reads no
budgets, because the model's arcs hold the partition's side of each port
path, clock tree included.

2.3 Building and checking
-------------------------

``make views`` builds the views of all six levels. Revision B's views
depend on its database, so that without it the command stops with an
error. ``make views VIEW_REVISIONS=revA`` builds revision A's alone, and
first rebuilds revision A's database where ``make flow-final`` would.
Likewise, the views of A1 and B1 first rebuild the metal revision
where ``make metal`` would, as after a change to the metal stage's
scripts or change list. With ``-j4`` the views of A and B took
80 seconds. With ``-j3``, on a machine shared with other runs, the views
of A1 and B1 took 5 minutes, their six extractions included.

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
0d59ae7, the layouts of R10 and B4, with the worst path of each session.

========  =====  ==============  ==========  =========
Revision  Mode   Corner          Setup (ns)  Hold (ns)
========  =====  ==============  ==========  =========
A         func   ss_100C_1v60    +0.780      +0.458
A         func   ff_n40C_1v95    +4.104      +0.122
A         shift  ss_100C_1v60    +13.787     +0.479
A         shift  ff_n40C_1v95    +17.746     +0.122
B         func   ss_100C_1v60    +0.754      +0.458
B         func   ff_n40C_1v95    +3.358      +0.121
B         shift  ss_100C_1v60    +13.314     +0.477
B         shift  ff_n40C_1v95    +17.572     +0.121
========  =====  ==============  ==========  =========

Sign-off gave revision A +0.780 ns of setup (``func``, ss) and +0.122 ns
of hold (ff) in R10, and revision B +0.753 ns and +0.120 ns in B4
(+0.7528 and +0.1205 ns to four places), so the views match it within
1.2 ps. Before the
extraction was corrected they gave 191 ps less setup than sign-off on
release 1.0's layout (run X1). The following table gives the worst port
paths of ``func`` in the same sessions.

==================  ==================  ==================  ==================  ==================
Ports               A, setup at ss      A, hold at ff       B, setup at ss      B, hold at ff
==================  ==================  ==================  ==================  ==================
``evt_ready``       +1.747              +0.241              +0.754              +0.207
``evt_data``        +2.714              +0.512              +2.113              +0.419
``evt_valid``       +2.210              +0.972              +2.009              +0.673
``smp_data``        +4.349              +0.153              +3.149              +0.153
==================  ==================  ==================  ==================  ==================

Each revision is checked at its own budgets, so revision B's event and
sample paths have 1.1 and 1.2 ns less room than revision A's.

The following table gives the check of A1 and B1, measured with ``make
views`` and ``make views-check`` on the A1 and B1 databases of release 1.3
(commit 6e6ba40).

========  =====  ==============  ==========  =========
Revision  Mode   Corner          Setup (ns)  Hold (ns)
========  =====  ==============  ==========  =========
A1        func   ss_100C_1v60    +0.606      +0.458
A1        func   ff_n40C_1v95    +4.104      +0.122
A1        shift  ss_100C_1v60    +13.785     +0.479
A1        shift  ff_n40C_1v95    +17.746     +0.122
B1        func   ss_100C_1v60    +0.608      +0.458
B1        func   ff_n40C_1v95    +3.358      +0.121
B1        shift  ss_100C_1v60    +13.312     +0.477
B1        shift  ff_n40C_1v95    +17.571     +0.121
========  =====  ==============  ==========  =========

The worst setup path of A1 and B1 at ss in ``func`` runs from the FIFO's
``read_lap`` through the c03 ``buf_2`` of the metal change into the
register of ``evt_data[26]``. It is an internal path, and the setup
slack of A1 and B1 there is the one sign-off gave in run E2 (Run E2:
Mappings of the Occupancy Tap, section 4). The slack of every port bus
in every session lies within 6 ps of A's or B's.

2.4 Timing models
-----------------

``make views-models`` compares each port arc of the Liberty models at
ss and ff with the timer on the view netlist, SPEF and model SDC, in a
plain OpenSTA session for each revision and corner
(``flow/check_models.tcl``). Each of the 690 arcs of a model (setup,
hold, and early and late clock-to-output) must be found by the timer,
and every arc the timer finds must be in the model, within 10 ps. The
model carries the SDC's derates in its setup and hold tables and none
in its clock-to-output tables, and the check times each arc the same
way. The following table gives the result on the layouts of R10 and
B4, and on the A1 and B1 databases of release 1.3 (commit 6e6ba40).

========  ==============  =====  ================  =======
Revision  Corner          Arcs   Worst difference  Verdict
========  ==============  =====  ================  =======
A         ss_100C_1v60    690    +11.6 ps          fail
A         ff_n40C_1v95    690    +2.3 ps           pass
B         ss_100C_1v60    690    +11.2 ps          fail
B         ff_n40C_1v95    690    +2.3 ps           pass
A1        ss_100C_1v60    690    +11.6 ps          fail
A1        ff_n40C_1v95    690    +2.3 ps           pass
B1        ss_100C_1v60    690    +11.2 ps          fail
B1        ff_n40C_1v95    690    +2.3 ps           pass
========  ==============  =====  ================  =======

At ss, 11 late clock-to-output arcs of revision A (``evt_valid``,
``evt_data`` and ``scan_out`` pins) and 4 of revision B (``scan_out``
pins) lie 10.2 to 11.6 ps above the timer, so the model is pessimistic
there by that much. The early clock-to-output arcs lie within 2.3 ps,
and every setup and hold arc within 1.5 ps. The
layout tool's own timer and OpenSTA give the same data arrival at these
outputs within 1.1 ps, so the excess comes from the model writer's late
tables. Run V1 (``make views-models-probe``, ``runs/models_v1.rst``)
found it to be a constant added to the whole late table of each such
arc, 9.1 to 11.2 ps on the ``clk`` outputs probed, at every clock slew
and load, with or without derates, while the writer's early tables and
the timer's late and early arrivals agree. Run V2 (``make
views-models-variants``, ``runs/models_v2.rst``) wrote the grade's ss
model again with one kind of constraint left out at a time: none of
them changed the offset, while ideal clocks cut the largest from 10.91
to 2.80 ps and ideal clocks without parasitics to 1.56 ps. Why the
writer adds it was not found. The open timer's model matches the timer there within
1.2 ps but has scalar setup and hold values and no clock-slew axis, so
it was not taken. The models are pessimistic for setup at the top by
at most that excess and do not change hold. The check was seen to fail
on a model with one setup value moved by 20 ps.

A1 and B1 miss at ss on the same 11 and 4 arcs as A and B, each within
0.1 ps of its difference there, and their setup and hold arcs lie
within 1.5 ps of the timer as A's and B's do.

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
of the bench's workload at tt, 158.6 mW with each memory counted at
6 mW. The top level's grid may therefore drop the rest of the 3% up to
those pins, as the following table gives. Revision B keeps the grid.

=====  ==================  ==================  ============  ==========================
Rail   Revision A (R10)    Revision B (B4)     Limit         Left for the top level
=====  ==================  ==================  ============  ==========================
VPWR   0.115%, 2.07 mV     0.115%, 2.07 mV     3%, 54 mV     2.89%, 51.9 mV
VGND   0.054%, 0.97 mV     0.054%, 0.97 mV     3%, 54 mV     2.95%, 53.0 mV
=====  ==================  ==================  ============  ==========================

5 Clocks
========

``clk`` enters on met3 at the notch's vertical edge, about 1 mm east of
the centroid of the L, and ``reg_clk`` on met3 at the top of the west
edge. Each tree is built in the partition and rooted at its pin. The
following table gives the late arrival at the register and memory clock
pins, insertion being the latest of them, and the window of the port
registers. The figures were measured by ``make flow-clock`` (revision A,
layout of R10) and ``make eco-clock`` (revision B, layout of B4), one
corner a session, on parasitics extracted as sign-off extracts them.
Where revision B differs, its figure is given after the slash.

=========  ==============  ===========  ===========  =====  =================  ============
Clock      Corner          Insertion    Skew         Sinks  Port registers,    Mean
                           (ns)         (ns)                late (ns)          (ns)
=========  ==============  ===========  ===========  =====  =================  ============
clk        ss_100C_1v60    3.399/3.400  0.507        6,460  2.947 to 3.347     3.305/3.306
clk        tt_025C_1v80    1.946        0.333/0.334  6,460  1.635 to 1.911     1.866
clk        ff_n40C_1v95    1.302        0.220        6,460  1.101 to 1.281     1.241/1.242
reg_clk    ss_100C_1v60    3.113        0.017        129    3.096 to 3.112     3.106/3.105
reg_clk    tt_025C_1v80    1.760        0.012        129    1.749 to 1.760     1.756
reg_clk    ff_n40C_1v95    1.179        0.009        129    1.170 to 1.178     1.176
=========  ==============  ===========  ===========  =====  =================  ============

The sinks include 42 spare flip-flops on ``clk`` and 6 on ``reg_clk``.
``clk`` has 77 port registers and ``reg_clk`` 75. The 20 memory clock
pins arrive between 2.898 and 3.315 ns at ss, 1.612 and 1.891 ns at tt
(1.887 in revision B), and 1.085 and 1.268 ns at ff (1.267). ``reg_clk``
is delayed at its root towards the mean arrival of ``clk``. Revision B
keeps every clock buffer and clock gate, and its figures differ by 1 ps
at most.

The figures of release 1.0 were measured on the layout tool's own
extraction, which gave the clock up to 40 ps less insertion and 38 ps
less skew at ss than sign-off's extraction of the same layout (run X1).
On sign-off's extraction, release 1.0's revision A had 3.381 ns of
insertion and 0.454 ns of skew for ``clk`` at ss, 1.929 and 0.294 ns at
tt, and 1.291 and 0.189 ns at ff.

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
clk       reference register, A and B            3.100   1.761   1.169
clk       mean of the registers, A               3.101   1.757   1.174
clk       mean of the 77 port registers, A       3.148   1.777   1.182
reg_clk   reference register, A and B            2.957   1.672   1.120
reg_clk   mean of the registers, A               2.957   1.672   1.119
reg_clk   mean of the 75 port registers, A       2.957   1.672   1.120
========  =====================================  ======  ======  ======

The reference registers are ``u_row_window.window[338]`` (revision A)
and ``u_row_window.window[378]`` (revision B) for ``clk``, and
``u_reg_bridge.req_pin`` for ``reg_clk`` in both, in both modes.
Revision B's arrivals equal revision A's to the last digit given. The
specification counts the budgets from the mean at the port registers.
Sign-off's mean over all registers, which the SDC uses, lies 47 ps
earlier at ss, 20 ps at tt and 8 ps at ff for ``clk``, and within 1 ps
for ``reg_clk``.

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
alone, with ``reg_rst_n`` held low for the least time of the interface
specification, section 3, and the register bridge recovers. A reset of
the reg_clk domain alone leaves ``BRIDGE.core_in_reset`` and the
bridge's copy of the clk-side acknowledge showing the clk domain as it
is, so the first access after it completes against the true state
(register bridge mend, specification section 16). An access abandoned
by a reset may or may not have taken effect, and no register has a side
effect on read, so the top may repeat it.

In ``func`` the path from each reset pin is bounded to 11.111 ns without
clock latency, and has no hold check. In ``shift``, ``scan_mode``
bypasses the synchronizers, so that each reset reaches its whole domain
from the pin, and the bound is 20 ns.

7.2 Scan
--------

Full scan uses eight chains. Chains 0 to 6 hold the clk domain's flops,
914 each, and chain 7 the 123 flops of the reg_clk domain, so that no
chain crosses a clock domain. The 48 spare scan flip-flops stand outside
the chains until a metal-only change stitches one in (section 9). In
metal revisions A1 and B1, chain 4 holds 915 flops (section 10). ``scan_en`` selects shift, and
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
Cells                          Limit           ECO script      Sign-off (B4)
=============================  ==============  ==============  ==============
Added and resized, together    1,000           72              72
Moved                          2,000           66              66
Removed                        not limited     231             212
Rerouted nets                  not limited     615             890
=============================  ==============  ==============  ==============

The added cells are 72 buffers that repair placed on the new long wires.
The removed cells are 212 buffers, inverters and load cells that served
the long wires to the south edge, and 19 antenna diodes on those wires,
which sign-off leaves out of its count. The moved cells are the 66 port
cells, now beside their pins. No flip-flop, latch, clock gate, clock
buffer, memory or spare cell was added, removed, resized or moved. The
two net counts differ in what counts as a rerouted net, since the script
compares the database's wire encoding and sign-off the routed shapes.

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

9 Spare cells
=============

9.1 Count and places
--------------------

Both revisions carry 490 spare cells in 26 clusters for metal-only
changes (``doc/spec.rst``, section 10). Revision B's ECO leaves them as
revision A has them. The following table gives the count of each cell.

=============================  =====  =========================================
Cell                           Count  Use
=============================  =====  =========================================
``sky130_fd_sc_hd__inv_2``     52     inverter
``sky130_fd_sc_hd__inv_4``     26     inverter, stronger
``sky130_fd_sc_hd__buf_2``     26     buffer
``sky130_fd_sc_hd__buf_4``     26     buffer, stronger
``sky130_fd_sc_hd__nand2_2``   52     NAND2
``sky130_fd_sc_hd__nor2_2``    52     NOR2
``sky130_fd_sc_hd__a21oi_2``   26     AND-OR-invert
``sky130_fd_sc_hd__o21ai_2``   26     OR-AND-invert
``sky130_fd_sc_hd__xor2_2``    26     XOR2
``sky130_fd_sc_hd__mux2_2``    52     MUX2
``sky130_fd_sc_hd__diode_2``   52     antenna diode for a new long wire
``sky130_fd_sc_hd__sdfrtp_1``  48     scan flip-flop with asynchronous reset,
                                      42 on ``clk`` and 6 on ``reg_clk``
``sky130_fd_sc_hd__conb_1``    26     tie cell, one a cluster
=============================  =====  =========================================

The clusters are centred at the places that the specification's section
10.2 gives, and ``flow/spare_plan.tcl`` holds the same list. Each spare
lies within 60 um of its cluster's centre, and every register of the
design within 438 um of one. The spares take 4,527 um2, and the
utilization over the L is 46.71% with them and 46.65% without them
(standard cells, taps and macros, filler and decap cells aside), both
measured by ``make flow-spares`` on revision A's routed database. The
spare flip-flops are sinks of their clock trees and are counted in the
clock figures of section 5. They stand outside the scan chains, so the
chain lengths of section 7.2 are those without them.

9.2 Asking for a metal-only change
----------------------------------

The top level asks for a metal-only change with the changed RTL and the
revision it applies to. The partition makes the change on revision A's
routed database and again on revision B's, as section 10.5 of the
specification describes: only mcon, met1 to met4 and the vias between
them change, every cell keeps its place, and met5 with the grid is
untouched. The top level receives both
revisions' views again, with the same abstract, pins and supply
straps, so that only the GDS of the eight changed layers, the netlist,
the SPEF and the timing models differ. A change that needs a gate the
spare mix lacks, more spares than the nearest clusters hold, or a new
register under scan beyond one spare flip-flop stitched into a chain is
not metal-only and needs a new layout.

10 Metal revision 1
===================

Releases 1.2 and 1.3 deliver metal revision 1 of both floorplan
revisions, with the occupancy tap remapped in release 1.3 (run E2):
revision A1, made on revision A's routed database, and revision B1,
made on revision B's. Software sees two changes, given in the interface
specification, sections 2 and 5.

* ``STATUS`` bit 7, ``fifo_full``, reads 1 once the event FIFO has held
  16 records, the state in which back-pressure has filled it, until
  software writes 1 to the bit while the FIFO holds fewer. ``rst_n``
  clears it and ``reg_rst_n`` leaves it.
* ``REVISION`` at 0x02 reads 1. Releases 1.0 and 1.1 read 0 there. The
  read crosses to the clk domain like every register but ``ID`` and
  ``BRIDGE``, so it is not acknowledged while ``rst_n`` is low.

Records, latency, throughput, ports, pins, abstract and supplies stay as
in release 1.1. The following table gives the mask layers that differ
between each revision and its metal revision, with the count of changed
shapes that sign-off's frozen check allowed on each (run E2).

====================  ==================================================  ==================================================
Revision pair         Layers that change                                  Layers that stay
====================  ==================================================  ==================================================
A to A1               mcon (38), met1 (42), via (36), met2 (37), via2     every layer below mcon, via4, met5
                      (23), met3 (23), via3 (12), met4 (12)
B to B1               mcon (38), met1 (43), via (37), met2 (38), via2     every layer below mcon, via4, met5
                      (24), met3 (24), via3 (12), met4 (12)
====================  ==================================================  ==================================================

Both metal revisions use the same 20 spares of the same clusters (c03,
c18, c19, c20). The new netlist, SPEF and GDS follow from ``make
metal``. The pins and abstract are those of A and B, and in run E1
A1's ``clk`` insertion at ss was 3.399 ns with 0.502 ns of skew, as in
release 1.1. Test patterns of revisions A and B do not apply to A1 and
B1.

``make views`` writes the views of A1 and B1 beside those of A and B
(section 2). The following table compares each view of A1 with A's and
each view of B1 with B's. The figures were measured with ``make views``
on the A1 and B1 databases of release 1.3 (commit 6e6ba40).

=================  ==========================================  ==========================================
View               A1 against A                                B1 against B
=================  ==========================================  ==========================================
Abstract (LEF)     identical                                   identical
GDS                mcon, met1 to met4 and the vias between     the same layers
                   them (next table), with every other
                   layer, every cell and every cell's place
                   unchanged
Netlist            no instance added or removed, 25            the same 25 instances and 20 nets
                   instances with new connections on 62 pins
                   (20 spares, the two ``rdata_hold``
                   registers, the scan input of
                   ``cfg_arc_step[0]`` and two ``and3``
                   gates) and 20 new nets
SPEF, ss           20 new nets, 23 nets with new wires or      20 new nets, 24 nets with new wires or
                   pins and 2,214 with changed capacitance     pins and 2,301 with changed capacitance
                   only, 1,748 of the 2,237 changed nets by    only, 1,823 of the 2,325 changed nets by
                   less than 0.1 fF                            less than 0.1 fF
Liberty            values change, but not axes or pin          the same
                   capacitances (third table below)
SDC, both modes    the revision in the banner, the reference   the same, with ``window[379]`` for
                   register of ``clk`` (``window[379]`` for    ``window[378]``
                   ``window[338]``) and the mean arrivals at
                   ss in the comment above it
=================  ==========================================  ==========================================

The SPEF counts at tt and ff differ from those at ss by at most 6 nets
of changed capacitance. The following table gives the shapes of the GDS
that differ, layer by layer. Drawn shapes are counted in the top cell
with its via cells, and merged polygons are those of the exclusive or of
the whole merged layer.

=====  =================  ==========  =================  ==========
Layer  A1 drawn shapes    A1 merged   B1 drawn shapes    B1 merged
       removed, added     polygons    removed, added     polygons
=====  =================  ==========  =================  ==========
li1    37, 57             0           39, 59             0
mcon   37, 57             94          39, 59             98
met1   261, 715           254         270, 722           255
via    74, 274            348         75, 276            351
met2   182, 624           242         187, 636           245
via2   35, 108            143         35, 111            146
met3   110, 311           104         112, 310           104
via3   15, 49             64          15, 47             62
met4   25, 78             32          25, 71             31
=====  =================  ==========  =================  ==========

Each via cell from li1 to met1 carries its own li1 pad, so the drawn li1
shapes change with the mcon cuts. The pads lie on the cells' li1, and
the merged li1 of A1 and B1 equals that of A and B.

The following table gives the largest change of a Liberty value
between each revision and its metal revision at each corner. The port
arcs are the setup, hold and clock-to-output tables.

==============  ===========================  =================  ===========================  =================
Corner          A1, port arcs                A1, ``clk``        B1, port arcs                B1, ``clk``
                                             minimum period                                  minimum period
                                             (ns)                                            (ns)
==============  ===========================  =================  ===========================  =================
ss_100C_1v60    +5.7 ps, ``evt_valid``       10.331 to 10.512   +5.5 ps, ``scan_out[3]``     10.331 to 10.510
                rising from ``clk``                             rising from ``clk``
tt_025C_1v80    +3.8 ps, ``evt_valid``       5.288 to 5.469     +3.3 ps, ``scan_out[3]``     5.288 to 5.466
ff_n40C_1v95    +2.1 ps, ``scan_out[3]``     3.334 to 3.503     +2.2 ps, ``scan_out[3]``     3.334 to 3.503
==============  ===========================  =================  ===========================  =================

The largest changes of the port arcs lie in clock-to-output tables,
early and late alike. No setup or hold value moves by more than 3.7 ps
in A1 or 3.4 ps in B1 (the hold of ``scan_in[4]`` at ss), the ``clk``
insertion tables by at most 5.4 ps, and the ``reg_clk`` arcs by at most
0.1 ps. The minimum period of ``clk`` grows by 169 to 181 ps and stays
below the clock's 11.11 ns. At ss the growth is close to the 174 ps of
setup slack that A1 loses on the internal path of section 2.3.

11 Speed grade at 100 MHz
=========================

11.1 Views
----------

The level ``defect_detector_100mhz`` is revision A closed with ``clk``
at 10.0 ns (``doc/spec.rst``, section 12). Its ports, pin shapes, pin
order and outline are revision A's, as the frozen table of its sign-off
configuration holds them against revision A's routed DEF, so the top
level places it in revision A's slot with the same wiring. Its timing
views are its own. ``make views-100mhz`` writes them to
``build/views/100mhz`` from ``build/grade/flow``, with the SDCs of
``constraints/100mhz/``. Release 1.5 gives the grade a new layout, closed
at revision B's budgets (run G3), so its views differ from release
1.4's. The following table gives the checks of section 2 on the
database that run G4 signed off (DEF MD5
``e7d658c87e46a2b977086b7fda452c3f``).

========  =====  ==============  ==========  =========
Level     Mode   Corner          Setup (ns)  Hold (ns)
========  =====  ==============  ==========  =========
100 MHz   func   ss_100C_1v60    +0.171      +0.396
100 MHz   func   ff_n40C_1v95    +3.509      +0.090
100 MHz   shift  ss_100C_1v60    +14.715     +0.396
100 MHz   shift  ff_n40C_1v95    +18.077     +0.090
========  =====  ==============  ==========  =========

Sign-off gave +0.171 ns of setup and +0.090 ns of hold (run G4). The
Liberty models differ from the timer by at most 2.4 ps at ff, and by
11.1 ps at ss on two late clock-to-output arcs (``scan_out[3]``,
``scan_out[6]``), the pessimism of section 2.4. The following table
gives the worst port paths of ``func`` at the grade's budgets of 4.4 ns
and 5.0 ns, from ``views-check``.

==================  ==============  ==============
Ports               Setup at ss     Hold at ff
==================  ==============  ==============
``evt_ready``       +1.215          +0.446
``evt_data``        +1.756          +0.510
``evt_valid``       +2.441          +0.615
``smp_data``        +3.274          +0.157
==================  ==============  ==============

11.2 Clocks and power
---------------------

The grade has its own tree, built by revision A's scripts. ``make
signoff-100mhz-own`` measured the following figures on G3's layout,
one corner a session, on parasitics extracted as sign-off extracts them.

=========  ==============  ===========  ===========  =====  =================
Clock      Corner          Insertion    Skew         Sinks  Port registers,
                           (ns)         (ns)                late (ns)
=========  ==============  ===========  ===========  =====  =================
clk        ss_100C_1v60    3.303        0.362        6,460  3.009 to 3.277
clk        tt_025C_1v80    1.885        0.236        6,460  1.695 to 1.840
clk        ff_n40C_1v95    1.269        0.164        6,460  1.144 to 1.222
reg_clk    ss_100C_1v60    3.072        0.013        129    3.059 to 3.068
reg_clk    tt_025C_1v80    1.784        0.009        129    1.775 to 1.782
reg_clk    ff_n40C_1v95    1.201        0.006        129    1.195 to 1.200
=========  ==============  ===========  ===========  =====  =================

The 20 memory clock pins arrive between 2.941 and 3.216 ns at ss. The
power at tt on the workload is 175.4 mW, against revision A's 158.6 mW
at 90 MHz, and the IR drop check counts each memory at 6.7 mW.

11.3 Revision B at 100 MHz
--------------------------

The level ``defect_detector_revb_100mhz`` (release 1.5) is revision B's
I/O ECO on the grade's routed database (``doc/spec.rst``, section 13).
It is built in the grade's work folder as the flow variant ``revb``
(``make revb100-eco``) and signed off by
``signoff/defect_detector_revb_100mhz.toml``, which includes its locked
limits and freezes logic, clock tree, outline, pins and pin order
against the grade's routed DEF, except the 66 event pins and
``scan_out[7]``. Its constraints are ``constraints/revb_100mhz/``, at
10.0 ns with revision B's budgets, and ``make views-revb_100mhz`` writes
its views to ``build/views/revb_100mhz``. The event pins lie where
revision B's lie (section 3.2), from ``evt_ready`` at 557.94 um to
``evt_data[63]`` at 734.74 um above the die's bottom edge.

The grade's layout is closed at revision B's budgets, as revision A's
is at 90 MHz. On it the ``evt_ready`` path at ss needs 3.51 ns against
the 3.57 ns that revision B leaves, and on the level after the pin move
3.36 ns (run G3). The following table gives the time inside the
partition at ss before the 5% derates, and the worst port paths of the
level from ``views-check``.

======================================  ==========  ===========  ==============  ==============
Path                                    Outside     Inside       Setup at ss     Hold at ff
======================================  ==========  ===========  ==============  ==============
``smp_*`` to the input registers        5.6 ns      4.07 ns      +1.575          +0.157
``evt_valid`` out                       6.1 ns      3.57 ns      +1.579          +0.553
``evt_data`` out                        6.1 ns      3.57 ns      +1.273          +0.396
``evt_ready`` to the FIFO output stage  6.1 ns      3.57 ns      +0.269          +0.334
======================================  ==========  ===========  ==============  ==============

The ECO touched the following cells against the grade's routed
database (run H1). The added cells are buffers on the new event wires,
the removed ones the buffers, inverters and antenna diodes of the old
wires to the south edge, and the moved ones the 66 port cells.

=============================  ==============  ==============  ==============
Cells                          Limit           ECO script      Sign-off (H1)
=============================  ==============  ==============  ==============
Added and resized, together    1,000           66              66
Moved                          2,000           66              66
Removed                        not limited     168             -
Rerouted nets                  not limited     505             -
=============================  ==============  ==============  ==============

No flip-flop, latch, clock gate, clock buffer, memory or spare cell was
added, removed, resized or moved. The level's clock figures equal the
grade's within 2 ps, and its power is 175.4 mW at tt. Useful skew and an
RTL change were not needed, so the level's RTL is the frozen RTL.

12 Revision C
=============

Revision C is the rectangular base-layer revision of the specification,
section 14, with metal revision 1's function in ordinary logic. It is a
layout of its own from synthesis (``make revc-final``, work folder
``build/revc``), signed off by ``signoff/defect_detector_revc.toml``.
Its figures below come from run C2 at commit 826ed21, whose DEF has the
MD5 753cb5699add4870d3b28c1333464439.

The following picture shows the routed layout of run C2 (signal wiring
and macros, with the spare clusters framed).

.. image:: layout_revc.png
   :width: 600

12.1 Views
----------

``make views-revc`` writes the views to ``build/views/revc`` from
``build/revc/flow/results/sky130hd/defect_detector/base/6_final.*`` with
the SDCs of ``constraints/revc/``, in the files of section 2.1. The
following table gives the hand-off SDCs in the integrator's timer
(``make views-check``) and the timing models against the timer
(``make views-models``).

==========  ==============  ==========  =========  ============================
Mode        Corner          Setup (ns)  Hold (ns)  Models, worst difference
==========  ==============  ==========  =========  ============================
``func``    ss_100C_1v60    +0.419      +0.405     +6.5 ps over 690 arcs
``func``    ff_n40C_1v95    +3.212      +0.125     +2.9 ps over 690 arcs
``shift``   ss_100C_1v60    +14.506     +0.405
``shift``   ff_n40C_1v95    +17.947     +0.125
==========  ==============  ==========  =========  ============================

Both model checks pass within the project's 10 ps bound, so revision C
has no row in ``signoff/pending``.

12.2 Pins
---------

Every signal pin stands on the die's edge, with the sizes and pitches of
revision A (met2 0.14 by 0.49 um at 2.76 um on the north edge, met3 0.80
by 0.30 um at 2.72 um on the east and west edges). The following table
gives the pin centres of each run, read from run C2's database.

==================================  =====  =====  ===================  ===================
Ports, first to last                Edge   Layer  First pin (um)       Last pin (um)
==================================  =====  =====  ===================  ===================
``clk`` to ``rst_n``                north  met2   1,765.71, 1,454.76   1,768.47, 1,454.76
``smp_valid`` to ``smp_data[11]``   east   met3   4,106.48, 706.86     4,106.48, 744.94
``evt_ready`` to ``evt_data[63]``   west   met3   0.40, 149.94         0.40, 326.74
``scan_out[7]`` to ``scan_mode``    west   met3   0.40, 1,136.62       0.40, 1,182.86
``reg_rdata[31]`` to ``reg_clk``    west   met3   0.40, 1,205.30       0.40, 1,412.02
==================================  =====  =====  ===================  ===================

The sample pins run north in the order ``smp_valid``, ``smp_sot``,
``smp_sof``, ``smp_data[0]`` to ``smp_data[11]``. The event pins run
north from ``evt_ready`` in revision B's order. The west edge's upper run
holds, from the top, ``reg_clk``, ``reg_rst_n``, ``reg_req``,
``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack`` and ``reg_rdata``,
then 20 um lower ``scan_mode``, ``scan_en``, ``scan_in`` and
``scan_out``, each bus from bit 0.

12.3 Supplies
-------------

The grid keeps revision A's structure and pitches: met1 followpin rails,
met4 straps 1.60 um wide at a 54.28 um pitch, and met5 straps 1.60 um
wide at a 27.20 um pitch, which are the supply pins. In the rectangle,
53 VPWR and 53 VGND straps run east and west from 10.12 to 4,096.76 um,
the lowest VPWR strap at y = 15.30 um and the lowest VGND strap at
24.48 um. Sign-off measured the partition's own static drop with ideal
supplies on those straps, at 159.0 mW on the workload at tt with each
memory counted at 6 mW. The following table gives it.

=====  ==================  ============  ==========================
Rail   Revision C (C2)     Limit         Left for the top level
=====  ==================  ============  ==========================
VPWR   0.077%, 1.39 mV     3%, 54 mV     2.92%, 52.6 mV
VGND   0.118%, 2.13 mV     3%, 54 mV     2.88%, 51.9 mV
=====  ==================  ============  ==========================

12.4 Clocks
-----------

``clk`` enters over the gap between the second and third memory
columns of the north row, and its trunk starts at that gap's mouth
(specification, section 14.4). ``reg_clk`` enters at the top of the west
edge and drives the register bridge and chain 7 in the west column. The
following table gives the own clock figures of run C2 on extracted
parasitics, insertion counted from the pin.

===========  ==============  ==============  =========  ==================================
Clock        Corner          Insertion (ns)  Skew (ns)  Port registers to their mean (ns)
===========  ==============  ==============  =========  ==================================
``clk``      ss_100C_1v60    3.475           0.406      0.116 (75 registers)
``clk``      tt_025C_1v80    1.946           0.301      0.072
``clk``      ff_n40C_1v95    1.301           0.222      0.049
``reg_clk``  ss_100C_1v60    3.147           0.020      0.014 (64 registers)
``reg_clk``  tt_025C_1v80    1.827           0.015      0.011
``reg_clk``  ff_n40C_1v95    1.227           0.012      0.008
===========  ==============  ==============  =========  ==================================

The insertion at ss is 25 ps inside the 3.5 ns limit. A top level that
balances its port registers against the capture block should take the
views' latencies rather than revision A's.

12.5 Results
------------

The following table compares revision C with revision A at the same
clock. Revision A's figures are those of run R10.

=================================  ====================  =====================
Figure                             Revision A (R10)      Revision C (C2)
=================================  ====================  =====================
Die area (um2)                     8,628,563 (L)         5,975,510 (rectangle)
Utilization (synthesized basis)    45%                   54.7%
Synthesized cells                  23,680                23,701
Cell area, routed (um2)            431,784               432,590
Total wire length (um)             2,436,040             2,354,700
Power, workload at tt (mW)         158.6                 159.0
Setup, ss (ns)                     +0.780                +0.433
Hold, ff (ns)                      +0.122                +0.125
``clk`` insertion, ss (ns)         3.399                 3.475
=================================  ====================  =====================

The worst setup path is ``evt_ready`` into the FIFO's output register
(``u_event_fifo.evt_data[41]``), at revision B's 6.1 ns budget, and the
worst hold path is a row-buffer write data bit into ``u_row0``
(``din0[23]``). Revision C carries 1,353 spare cells: 29 clusters of
section 10's mix with 32 spare flip-flops, and 414 single ``buf_2``
spares with their tie cells for the reach of a tap, of which the
farthest drive-1 gate lies 92.1 um.

13 Revision D
=============

Revision D is revision C with gated memory clocks, the power recovery
of the specification, section 15. The eight single-port memories have
no port-1 clock and a clock gate on port 0, and the previous-turn banks
keep both clocks free. Outline, floorplan, pins, supplies, budgets,
modes and spare cells are revision C's. It is a layout of its own from
synthesis (``make revd-final``, work folder ``build/revd``), signed off
by ``signoff/defect_detector_revd.toml``. Its figures below come from
run D2, whose DEF has the MD5 11238b21533708ed517a942700b78865, the
database before the register bridge mend (section 15.4).

The following picture shows the routed layout of run D2.

.. image:: layout_revd.png
   :width: 600

13.1 Views
----------

``make views-revd`` writes the views to ``build/views/revd`` from
``build/revd/flow/results/sky130hd/defect_detector/base/6_final.*`` with
the SDCs of ``constraints/revd/``, in the files of section 2.1. The
``clk1`` pins of the eight single-port memories are tied low, so the
timer lists them as unclocked; the view check accepts an unclocked pin
only on a tie net. The following table gives the hand-off SDCs in the
integrator's timer and the timing models against the timer.

==========  ==============  ==========  =========  ============================
Mode        Corner          Setup (ns)  Hold (ns)  Models, worst difference
==========  ==============  ==========  =========  ============================
``func``    ss_100C_1v60    +0.341      +0.502     +6.7 ps over 690 arcs
``func``    ff_n40C_1v95    +3.324      +0.106     +3.0 ps over 690 arcs
``shift``   ss_100C_1v60    +13.969     +0.506
``shift``   ff_n40C_1v95    +17.814     +0.106
==========  ==============  ==========  =========  ============================

Both model checks pass within the project's 10 ps bound, so revision D
has no row in ``signoff/pending``.

13.2 Pins and supplies
----------------------

Every pin stands where revision C's does: the 180 pin positions of the
two DEFs are equal, so the table of section 12.2 holds. The grid is
revision C's (section 12.3). Sign-off measured the static drop at
127.65 mW on the workload at tt with each memory counted at 6 mW, as
the following table gives.

=====  ==================  ==================  ============
Rail   Revision C (C2)     Revision D (D2)     Limit
=====  ==================  ==================  ============
VPWR   0.077%, 1.39 mV     0.071%, 1.27 mV     3%, 54 mV
VGND   0.118%, 2.13 mV     0.111%, 2.01 mV     3%, 54 mV
=====  ==================  ==================  ============

13.3 Clocks
-----------

``clk`` and ``reg_clk`` enter as in revision C. The gated memories'
``clk0`` pins come one clock gate below a chain of the trunk, with the
registers behind their inputs one matching gate and their tree below
the same chain end (specification, section 15.4). The following table
gives the own clock figures of run D2 on extracted parasitics,
insertion counted from the pin. The eight tied ``clk1`` pins carry no
arrival and are left out.

===========  ==============  ==============  =========  ==================================
Clock        Corner          Insertion (ns)  Skew (ns)  Port registers to their mean (ns)
===========  ==============  ==============  =========  ==================================
``clk``      ss_100C_1v60    3.373           0.546      0.217 (73 registers)
``clk``      tt_025C_1v80    1.887           0.362      0.119
``clk``      ff_n40C_1v95    1.256           0.250      0.070
``reg_clk``  ss_100C_1v60    3.130           0.011      0.006 (50 registers)
``reg_clk``  tt_025C_1v80    1.812           0.009      0.005
``reg_clk``  ff_n40C_1v95    1.217           0.007      0.004
===========  ==============  ==============  =========  ==================================

A top level that checks the partition's memories from outside sees only
the views. ``u_row3``'s clock pin trails its earliest input register by
0.017 ns at ss and 0.023 ns at ff on the delivered database (run R19);
hold at its input pins is +1.067 ns at ss and +0.341 ns at ff. Revision
D is not signed off while its memory clock report fails on that pin
(section 14).

13.4 Power
----------

The following table gives sign-off's power on the workload at tt by
kind and group, for revision C and revision D on the same case, bench,
corner and allowance.

=====================================  ==============  ==============
Figure (mW)                            Revision C      Revision D
=====================================  ==============  ==============
Total                                  158.99          127.65
Internal                               83.42           51.77
Switching                              15.39           15.71
Leakage                                0.18            0.18
Clock network                          18.57           18.56
Sequential                             24.95           24.97
Combinational                          5.50            5.60
Memories, with 60.00 of allowance      109.96          78.52
Of that, memory clock pins             49.71           18.27
=====================================  ==============  ==============

Each gated ``clk0`` pin takes 1.040 mW against 2.485 mW, and each tied
``clk1`` pin none. The previous-turn banks' four pins keep 2.485 mW each.

13.5 Results
------------

The following table compares revision D with revision C at the same
clock.

=================================  ====================  =====================
Figure                             Revision C (C2)       Revision D (D2)
=================================  ====================  =====================
Power, workload at tt (mW)         159.0                 127.65 (-19.7%)
Synthesized cells                  23,701                23,691
Cell area, routed (um2)            432,589               427,275
Total wire length (um)             2,354,690             2,356,019
Setup, ss (ns)                     +0.433                +0.341
Hold, ff (ns)                      +0.125                +0.106
``clk`` insertion, ss (ns)         3.475                 3.373
=================================  ====================  =====================

The worst setup path is inside ``u_kernel_bump`` at ss, and the worst
hold path runs from ``u_row_window.row_addr[6]`` into
``u_noise_estimator.addr8[6]`` at ff. The spare cells are revision C's
1,353, with the farthest drive-1 gate 88.2 um from a spare buffer.

14 Open items
=============

* The ``sdc`` check of sign-off cannot hold revision B's tighter budgets
  at 90 MHz (section 8.2); ``make eco-budgets`` stands in. Revision B at
  100 MHz has its own limits with those budgets, which the check binds.
* The routed netlist of either revision is not proved equal to the RTL
  by the equivalence checker, which gives no answer at the copied clock
  gates. Sign-off's ``equiv`` check proves it equal to the synthesized
  netlist, and its ``rtl`` check rests 921 of 20,251 compare points on
  random simulation (run R19).
* The Liberty models at ss are up to 11.6 ps pessimistic on some late
  clock-to-output arcs (section 2.4), in all four revisions and in both
  100 MHz levels.
* The occupancy tap of metal revision 1 misses the slew limit at ss
  (0.810 ns in A1, 0.814 ns in B1, against 0.75 ns), since no spare
  input lies within 119 um of route of the FIFO's count logic (run E2;
  specification, section 10.7).
* The Liberty models of the 100 MHz grade and of revision B at 100 MHz
  lie up to 11.1 ps above the timer at ss on two arcs, against the same
  10 ps bound (section 11.1).
* In revision D, ``u_row3``'s gated clock pin trails its earliest input
  register, a register shared with ``u_row2`` and ``u_row4``, by
  0.017 ns at ss and 0.023 ns at ff (run R19), against the rule that no
  gated pin trails its registers. Hold at its input pins is +1.067 ns at
  ss and +0.341 ns at ff. The memory clock report fails on that pin, the
  miss has its row in ``signoff/pending``, and revision D is not signed
  off while the report fails. The pads ahead of the gates are judged on
  estimates, which differed from extraction by up to 0.06 ns (runs D1,
  D2).
* In revisions C and D, 415 memory input pins are driven by cells of
  placement's repair, on the address, select and data nets that one
  register drives into several memories. Revision D adds no cell to
  them from the clock tree on.
* Revision D's surviving mutant 9 is proved harmless only with the
  reset changing as ``clk`` rises (run D2).
* The partition carries no metal fill, so the top level fills around it.
* Both revisions are delivered until the move of the capture block is
  approved.

15 Results by level
===================

This section gives the targets of each level against its measured
results. Sections 15.1 to 15.3, 12.5 and 13.5 give the figures of the
runs that signed off the databases of release 1.7. Every delivered
database is such a database with the register bridge mend, which
reroutes two nets and changes no cell, and section 15.4 gives run R19's
figures on the delivered databases of all eight levels. The figures of
runs R10, B4, G4 and H1 are also in ``runs/signoff.csv``, written by
their ``--record``, and the excepted endpoints of every level by the
record run of release 1.8 (``runs/signoff_r19.rst``). Clock figures are
measured on the same parasitics as sign-off's since release 1.1. Those
of release 1.0 were measured on the layout tool's extraction, which gave
up to 40 ps less insertion at ss (section 5).

15.1 Revisions A and B
----------------------

Revisions A and B run at 90 MHz, each in both modes (``func``,
``shift``) at the three corners on extracted parasitics with 5% OCV.
Run R10, the whole sign-off of ``signoff/defect_detector.toml`` with
``--record`` at commit 0d59ae7, ended in ``SIGNOFF PASS`` (29 passed),
with the own checks passing. Run B4, the whole sign-off of
``signoff/defect_detector_revb.toml`` with ``--record`` on revision B's
ECO of R10's database, at the same commit, ended in ``SIGNOFF PASS``
(30 passed). Run R11 rebuilt both revisions from synthesis on a fresh
clone of release 1.1 (commit 9c9dcd4) and signed them off with
``--release`` (29 and 30 passed), with every figure equal to R10's and
B4's. The following table gives the targets of both revisions against
the figures of R10 and B4, unless a cell names another run.

+--------------------------------+-----------------------+------------------------+------------------------+
| Target                         | Limit                 | Revision A (R10,       | Revision B (B4,        |
|                                |                       | 0d59ae7)               | 0d59ae7)               |
+================================+=======================+========================+========================+
| Pixel rate (``pixel_msps``)    | 90 Mpixel/s or more   | 90.001                 | 90.001                 |
+--------------------------------+-----------------------+------------------------+------------------------+
| Record latency, no back-       | 24 cycles             | asserted on every      | same RTL               |
| pressure                       |                       | record; 22 at most in  |                        |
|                                |                       | the cases (bench,      |                        |
|                                |                       | 559e27d)               |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Cells                          | about 24,000 (48,000  | 23,680 after           | same netlist and       |
|                                | max)                  | synthesis, 490 spares  | spares                 |
|                                |                       | added in layout        |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Spare cells                    | 1% to 3% of the cells | 490 in 26 clusters     | the same 490,          |
|                                |                       | (2.1%)                 | untouched              |
+--------------------------------+-----------------------+------------------------+------------------------+
| Starting utilization over L    | 45%                   | 45.0%; 46.71% routed   | same outline           |
|                                |                       | with the spares,       |                        |
|                                |                       | 46.65% without, filler |                        |
|                                |                       | and decap aside        |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Die area (goal)                | 8,630,000 um2 at most | 8,628,563 um2          | 8,628,563 um2          |
+--------------------------------+-----------------------+------------------------+------------------------+
| Outline, pins, pin order       | revision A's; B moves | -                      | event pins moved       |
|                                | the event pins        |                        |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Port budgets, ``func``         | A: 4.4 ns, 5.0 ns; B: | met (``sdc``,          | met (``slack``;        |
| (samples; event bus)           | 5.6 ns, 6.1 ns        | ``slack``)             | ``eco-budgets``)       |
+--------------------------------+-----------------------+------------------------+------------------------+
| ``evt_ready`` at 6.1 ns, ss    | 0 ns or better        | +0.645 ns (layout      | +0.753 ns              |
|                                |                       | margin only)           |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Setup, both modes, ss/tt/ff,   | 0 ns or better        | +0.780 ns (func, ss)   | +0.753 (func, ss)      |
| extracted, 5% OCV              |                       |                        |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Hold, same                     | 0 ns or better        | +0.122 ns (ff)         | +0.120 (ff)            |
+--------------------------------+-----------------------+------------------------+------------------------+
| Insertion delay, clk           | 3.5 ns                | 3.399 ns ss, 1.946 ns  | 3.400 ns ss, 1.946 ns  |
|                                |                       | tt, 1.302 ns ff        | tt, 1.302 ns ff        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Skew, clk                      | 0.6 ns                | 0.507 ns ss, 0.333 ns  | 0.507 ns ss, 0.334 ns  |
|                                |                       | tt, 0.220 ns ff        | tt, 0.220 ns ff        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Insertion, skew, reg_clk       | 3.5 ns, 0.6 ns        | 3.113 ns, 0.017 ns ss  | 3.113 ns, 0.017 ns ss  |
+--------------------------------+-----------------------+------------------------+------------------------+
| Port register skew, clk        | 0.5 ns                | 0.295 ns ss (sign-off) | 0.295 ns ss (sign-off) |
+--------------------------------+-----------------------+------------------------+------------------------+
| Static IR drop                 | 3% per rail           | 0.115% VPWR, 0.054%    | 0.115% VPWR, 0.054%    |
|                                |                       | VGND                   | VGND                   |
+--------------------------------+-----------------------+------------------------+------------------------+
| Power, workload, tt            | -                     | 158.6 mW               | 158.6 mW               |
+--------------------------------+-----------------------+------------------------+------------------------+
| DRC, LVS, antennas             | clean                 | 0, clean, 0            | 0, clean, 0            |
+--------------------------------+-----------------------+------------------------+------------------------+
| Touched cells                  | 1,000 added or        | -                      | 72 added, 0 resized,   |
|                                | resized, 2,000 moved  |                        | 66 moved (212 removed) |
+--------------------------------+-----------------------+------------------------+------------------------+
| Frozen items                   | logic, clock tree,    | -                      | unchanged (``frozen``, |
|                                | macros, other pins    |                        | ``eco-check``)         |
+--------------------------------+-----------------------+------------------------+------------------------+
| Hand-off views against         | 10 ps                 | setup +0.780 ns, hold  | setup +0.754 ns, hold  |
| sign-off                       |                       | +0.122 ns              | +0.121 ns              |
|                                |                       | (``views-check``)      |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Liberty models against the     | 10 ps                 | 2.3 ps at ff; 11.6 ps  | 2.3 ps at ff; 11.2 ps  |
| timer                          |                       | at ss, not met         | at ss, not met         |
+--------------------------------+-----------------------+------------------------+------------------------+
| Mutants                        | 26 of 30, 14 of 20    | 27 of 30, 18 of 20; 5  | same RTL               |
|                                |                       | survivors, 4 proved to |                        |
|                                |                       | change no output (M2,  |                        |
|                                |                       | M3)                    |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Coverage                       | 90% lines and         | 100% lines, 99.0%      | 100% lines, 99.0%      |
|                                | branches              | branches               | branches               |
+--------------------------------+-----------------------+------------------------+------------------------+
| Gate-level bench               | synthesized and       | 18 of 18 runs pass     | 18 of 18 runs pass     |
|                                | routed                |                        |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Equivalence                    | proof                 | routed = synthesized   | routed = synthesized   |
|                                |                       | (``equiv``); RTL =     | (``equiv``)            |
|                                |                       | placed (checker, CI)   |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Scan shift, 8 chains           | flush every chain     | 914 x 7 + 123 flops, 0 | 914 x 7 + 123 flops, 0 |
|                                |                       | wrong; 48 spare flops  | wrong                  |
|                                |                       | off the chains         |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Reset from unknown             | no unknown control    | pass (routed netlist)  | pass (routed netlist)  |
|                                | output                |                        |                        |
+--------------------------------+-----------------------+------------------------+------------------------+

Revision A's row for ``evt_ready`` at 6.1 ns is the margin that its
layout keeps for revision B (sign-off's slack check with revision B's
budgets on R10's database). The own figures of revision B (scan shift,
reset, clock figures, pin check, timing, budgets, spares) come from the
targets of ``make signoff-revb-own`` on the database that B4 signed off.

15.2 Metal revisions A1 and B1
------------------------------

Metal revision 1 is made in metal only on 20 spare cells, as revision A1
on revision A's routed database and revision B1 on revision B's
(section 10). Its occupancy tap misses the slew limit at ss, which stays
open in ``signoff/pending``, so A1 and B1 are not signed off with
``--release``.

The following table gives the targets of metal revision 1 against the
figures of run R14 (release 1.3, whole sign-off with ``--release`` and
the own checks), with revisions A and B beside them.

+--------------------------------+--------------------------+--------------------------+
| Target                         | A1 (R14)                 | B1 (R14)                 |
+================================+==========================+==========================+
| Verdict with ``--release``     | ``SIGNOFF FAIL``: 29     | ``SIGNOFF FAIL``: 29     |
|                                | passed, electrical       | passed, electrical       |
|                                | failed (open slew item)  | failed (open slew item)  |
+--------------------------------+--------------------------+--------------------------+
| Setup, both modes, 3 corners   | +0.606 ns (A: +0.780)    | +0.608 ns (B: +0.753)    |
+--------------------------------+--------------------------+--------------------------+
| Hold, same                     | +0.122 ns (A: +0.122)    | +0.120 ns (B: +0.120)    |
+--------------------------------+--------------------------+--------------------------+
| clk insertion, skew, ss        | 3.399 ns, 0.501 ns       | 3.400 ns, 0.502 ns       |
+--------------------------------+--------------------------+--------------------------+
| clk at tt, ff                  | 1.946, 0.333; 1.302,     | 1.946, 0.334; 1.302,     |
|                                | 0.218 ns                 | 0.219 ns                 |
+--------------------------------+--------------------------+--------------------------+
| reg_clk insertion, skew, ss    | 3.113 ns, 0.017 ns       | 3.113 ns, 0.017 ns       |
+--------------------------------+--------------------------+--------------------------+
| Port register skew             | 0.296 ns                 | 0.296 ns                 |
+--------------------------------+--------------------------+--------------------------+
| Revision B's budgets           | -                        | met (``eco-budgets``)    |
+--------------------------------+--------------------------+--------------------------+
| Cells added, removed, moved,   | 0, 0, 0, 0; 43 nets      | 0, 0, 0, 0; 44 nets      |
| resized; nets rerouted         | rerouted                 | rerouted                 |
+--------------------------------+--------------------------+--------------------------+
| Frozen base layers, pins,      | unchanged (``frozen``)   | unchanged (``frozen``)   |
| order, outline, clock tree     |                          |                          |
+--------------------------------+--------------------------+--------------------------+
| Slew, capacitance              | 0.810 ns on one net at   | 0.814 ns on one net at   |
|                                | ss against 0.75, not met | ss against 0.75, not met |
+--------------------------------+--------------------------+--------------------------+
| IR drop                        | 0.115%                   | 0.115%                   |
+--------------------------------+--------------------------+--------------------------+
| Routed = patched synthesis     | ``equiv`` pass; 6,522    | ``equiv`` pass; 6,522    |
|                                | registers (own check)    | registers (own check)    |
+--------------------------------+--------------------------+--------------------------+
| Gate-level bench               | 24 of 24, bump trials    | 24 of 24, same           |
|                                | of finding 39 included   |                          |
+--------------------------------+--------------------------+--------------------------+
| Coverage, mutants (patched     | 100% lines, 99.0%        | same RTL                 |
| RTL)                           | branches; 27 of 30 and   |                          |
|                                | 18 of 20 (M4)            |                          |
+--------------------------------+--------------------------+--------------------------+
| Scan shift                     | 8 chains, 915 on chain 4 | 8 chains, 915 on chain 4 |
+--------------------------------+--------------------------+--------------------------+
| Reset from unknown             | pass (routed netlist)    | pass (routed netlist)    |
+--------------------------------+--------------------------+--------------------------+
| Spare check                    | pass, 20 used, 0 retired | pass, 20 used, 0 retired |
+--------------------------------+--------------------------+--------------------------+
| DRC, LVS, antennas             | 0, clean, 0              | 0, clean, 0              |
+--------------------------------+--------------------------+--------------------------+
| Hand-off views against         | setup +0.606 ns, hold    | setup +0.608 ns, hold    |
| sign-off (``views-check``)     | +0.122 ns                | +0.121 ns                |
+--------------------------------+--------------------------+--------------------------+
| Liberty models at ss, ff       | 11.6 ps, not met; 2.3 ps | 11.2 ps, not met; 2.3 ps |
+--------------------------------+--------------------------+--------------------------+
| Synthesized cells              | 23,708 (A: 23,680)       | same netlist             |
+--------------------------------+--------------------------+--------------------------+

The views' figures come from ``make views-check`` and ``make
views-models`` on the same DEFs (sections 2.3 and 2.4).

.. image:: layout_a1.png
   :width: 600

The picture shows revision A1 (release 1.3, run R14's build) with the
20 used spares in cyan: c03 beside the event FIFO, and c18, c19 and c20
along the register bridge and the configuration registers.

15.3 Levels at 100 MHz
----------------------

The following table gives the targets of the two levels at 100 MHz
against the figures of runs G4 (the grade) and H1 (revision B at
100 MHz), release 1.5. Both run ``clk`` at 10.0 ns in both modes at the
three corners, on extracted parasitics with 5% OCV. Where the level's
limit differs from the grade's, its cell gives it.

+--------------------------------+-----------------------+------------------------+------------------------+
| Target                         | Limit                 | 100 MHz grade (G4)     | Revision B at 100 MHz  |
|                                |                       |                        | (H1)                   |
+================================+=======================+========================+========================+
| Pixel rate (``pixel_msps``)    | 100 Mpixel/s or more  | 100                    | 100                    |
+--------------------------------+-----------------------+------------------------+------------------------+
| Record latency, no back-       | 24 cycles             | same RTL and bench as  | same RTL and bench     |
| pressure                       |                       | revision A             |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Cells                          | 48,000 max; compared  | 24,626 after synthesis | same netlist; 66       |
|                                | with 24,626 (1.4)     | at 10 ns, 490 spares   | buffers added          |
+--------------------------------+-----------------------+------------------------+------------------------+
| Starting utilization over L    | 45%                   | 45.0%; 46.7% routed    | same outline           |
+--------------------------------+-----------------------+------------------------+------------------------+
| Die area (goal)                | 8,630,000 um2 at most | 8,628,563 um2          | 8,628,563 um2          |
+--------------------------------+-----------------------+------------------------+------------------------+
| Outline, pins, pin order       | grade: revision A's;  | unchanged (``frozen``  | event pins on the      |
|                                | level: the grade's,   | against revision A)    | lower third of the     |
|                                | event pins moved      |                        | west edge in order;    |
|                                |                       |                        | others unchanged       |
|                                |                       |                        | (``frozen``,           |
|                                |                       |                        | ``eco-check``)         |
+--------------------------------+-----------------------+------------------------+------------------------+
| Port budgets, ``func``         | grade: 4.4 ns, 5.0    | met (``sdc``,          | met (``sdc`` with the  |
| (samples; event bus)           | ns; level: 5.6 ns,    | ``slack``)             | level's limits,        |
|                                | 6.1 ns                |                        | ``slack``,             |
|                                |                       |                        | ``eco-budgets``)       |
+--------------------------------+-----------------------+------------------------+------------------------+
| ``evt_ready`` at 6.1 ns, ss    | 0 ns or better; 3.95  | +0.060 ns, 3.51 ns     | +0.215 ns, 3.36 ns     |
|                                | ns layout target      | inside (layout margin, | inside (paths report)  |
|                                |                       | G3)                    |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Setup, both modes, ss/tt/ff    | 0 ns or better        | +0.171 ns (func, ss)   | +0.165 ns (func, ss)   |
+--------------------------------+-----------------------+------------------------+------------------------+
| Hold, same                     | 0 ns or better        | +0.090 ns (ff)         | +0.090 ns (ff)         |
+--------------------------------+-----------------------+------------------------+------------------------+
| Insertion delay, clk           | 3.5 ns                | 3.303 ns ss, 1.885 ns  | 3.303 ns ss, 1.885 ns  |
|                                |                       | tt, 1.269 ns ff        | tt, 1.269 ns ff        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Skew, clk                      | 0.6 ns                | 0.362 ns ss, 0.236 ns  | 0.362 ns ss, 0.236 ns  |
|                                |                       | tt, 0.164 ns ff        | tt, 0.164 ns ff        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Insertion, skew, reg_clk       | 3.5 ns, 0.6 ns        | 3.072 ns, 0.013 ns ss  | 3.072 ns, 0.013 ns ss  |
+--------------------------------+-----------------------+------------------------+------------------------+
| Port register skew, clk        | 0.5 ns                | 0.182 ns ss (sign-off) | 0.183 ns ss (sign-off) |
+--------------------------------+-----------------------+------------------------+------------------------+
| Static IR drop                 | 3% per rail, 6.7 mW a | 0.119% VPWR, 0.060%    | 0.119% VPWR, 0.060%    |
|                                | memory                | VGND                   | VGND                   |
+--------------------------------+-----------------------+------------------------+------------------------+
| Power, workload, tt            | compared with 176.7   | 175.4 mW               | 175.4 mW               |
|                                | mW (1.4)              |                        |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| DRC, LVS, antennas             | clean                 | 0, clean, 0            | 0, clean, 0            |
+--------------------------------+-----------------------+------------------------+------------------------+
| Touched cells                  | 1,000 added or        | -                      | 66 added, 0 resized,   |
|                                | resized, 2,000 moved  |                        | 66 moved (168 removed) |
+--------------------------------+-----------------------+------------------------+------------------------+
| Hand-off views against         | 10 ps                 | setup +0.171 ns, hold  | setup +0.165 ns, hold  |
| sign-off (``views-check``)     |                       | +0.090 ns              | +0.090 ns              |
+--------------------------------+-----------------------+------------------------+------------------------+
| Liberty models against the     | 10 ps                 | 2.4 ps at ff; 11.1 ps  | 2.4 ps at ff; 11.1 ps  |
| timer                          |                       | at ss, not met         | at ss, not met         |
+--------------------------------+-----------------------+------------------------+------------------------+
| Mutants, coverage              | as revision A         | 27 of 30, 18 of 20;    | same RTL, same         |
|                                |                       | 100% lines, 99.0%      | figures                |
|                                |                       | branches               |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Gate-level bench               | synthesized and       | 18 of 18 runs pass at  | 18 of 18 runs pass at  |
|                                | routed                | 10 ns                  | 10 ns                  |
+--------------------------------+-----------------------+------------------------+------------------------+
| Equivalence                    | proof                 | routed = synthesized   | routed = the grade's   |
|                                |                       | (``equiv``); RTL =     | synthesis (``equiv``)  |
|                                |                       | synthesized (checker,  |                        |
|                                |                       | own check)             |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Scan shift, 8 chains           | flush every chain     | 914 x 7 + 123 flops, 0 | 914 x 7 + 123 flops, 0 |
|                                |                       | wrong                  | wrong                  |
+--------------------------------+-----------------------+------------------------+------------------------+
| Reset from unknown             | no unknown control    | pass (routed netlist)  | pass (routed netlist)  |
|                                | output                |                        |                        |
+--------------------------------+-----------------------+------------------------+------------------------+
| Spare check                    | every register within | pass, farthest 421 um  | pass, none used        |
|                                | 450 um of a cluster   |                        |                        |
+--------------------------------+-----------------------+------------------------+------------------------+

The grade's own figures come from ``make signoff-100mhz-own`` and those
of the level from ``make signoff-revb-100mhz-own`` on the databases that
G4 and H1 signed off, with ``views-check`` and ``views-models`` on their
views. The ``evt_ready`` rows are the project's paths report at 6.1 ns
on sign-off's extraction (``make grade-paths``, ``make revb100-paths``).

.. image:: layout_100mhz.png
   :width: 600

The picture shows the routed grade of run G3 (``make grade-final``): the
same outline, memories and pins as revision A, with its own cells, tree
and wiring.

.. image:: layout_revb_100mhz.png
   :width: 600

The picture shows revision B at 100 MHz (run H1, ``make revb100-eco``):
the grade's layout with the event pins and their wires on the lower
third of the west edge.

15.4 Every level with the register bridge mend
----------------------------------------------

Run R19 ran the whole sign-off of the delivered database of every
level with ``--release`` (``runs/signoff_r19.rst``). Each carries the register
bridge mend (specification, section 16): in A, C, D and the grade the
four ``RESET_B`` pins moved to a spare tie cell's HI net on release
1.7's routed and filled database, which the flow writes bit for bit as
release 1.7 did, and B, GB, A1 and B1 are their ECOs run again on those.
The following table gives the main figures. Hold includes the removal
of resets; clock figures come from the own checks.

============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                        A           B           A1          B1          G           GB          C           D
============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Sign-off, passed              PASS, 30    PASS, 31    FAIL, 30    FAIL, 30    PASS, 31    PASS, 31    PASS, 30    PASS, 30
Setup, ss (ns)                +0.780      +0.754      +0.606      +0.608      +0.171      +0.165      +0.432      +0.341
Hold, ff (ns)                 +0.106      +0.106      +0.106      +0.106      +0.090      +0.090      +0.125      +0.106
``clk`` ins., ss (ns)         3.399       3.400       3.399       3.400       3.303       3.303       3.475       3.373
``clk`` skew, ss (ns)         0.507       0.507       0.501       0.502       0.362       0.362       0.406       0.546
Power, tt (mW)                158.6       158.6       -           -           175.4       175.4       159.0       127.65
IR drop, VPWR                 0.115%      0.115%      0.115%      0.115%      0.119%      0.119%      0.077%      0.071%
Views, func ss setup (ns)     +0.780      +0.756      +0.606      +0.608      +0.171      +0.165      +0.419      +0.341
Views, func ff hold (ns)      +0.106      +0.106      +0.106      +0.106      +0.090      +0.090      +0.125      +0.106
Models at ss (ps)             11.6        11.2        11.6        11.2        11.1        11.1        6.5         6.7
============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The views were written from these databases in the project's build of
the same commit, whose DEFs equal R19's by MD5, and ``make
views-check`` passed in both modes at ss and ff on every level. The
excepted endpoints of every level fell by 8 with the mend, since the
four synchronizer flip-flops' resets now sit on a tie net, and were
written to ``runs/signoff.csv`` by sign-off's exceptions check with
``--record`` before R19. The worst hold of A, B, A1 and B1 is the
removal of the reg_clk domain's reset at ``u_reg_bridge.req_level``,
+0.106 ns at ff, whose net the mend routed anew; their worst hold on
data is +0.120 to +0.122 ns, as in release 1.7. C's worst hold, into ``din0[23]`` of
``u_row0``, rests on the memory's typical-only view and is an estimate.

16 Release history
==================

The following table gives each release with its commit and its main
figures, revision A first and revision B after the slash, or those of
the levels that the release added or changed.

=======  ==============  ===============  ===============  ====================  ====================================
Release  Commit          Setup, func, ss  Hold, ff (ns)    clk insertion, skew   Content
                         (ns)                              at ss (ns)
=======  ==============  ===============  ===============  ====================  ====================================
1.0      e6bbafb         +0.316 / +0.315  +0.113 / +0.112  3.341, 0.416 (3.381,  both revisions signed off (R7, B3,
                                                           0.454 on sign-off's   R8, R9); views 191 ps pessimistic
                                                           extraction, X1)
1.1      9c9dcd4         +0.780 / +0.753  +0.122 / +0.120  3.399, 0.507          spare cells in both revisions; views
                                                                                 and clock figures on sign-off's
                                                                                 extraction (R10, B4, R11)
1.2      0127ff3         +0.780 / +0.750  +0.122 / +0.120  3.399, 0.502          metal revision 1 (A1, B1) on 19
                         (A1 / B1)        (A1 / B1)        (A1)                  spares, not signed off: one slew
                                                                                 miss (E1, R12)
1.3      6e6ba40         +0.606 / +0.608  +0.122 / +0.120  3.399, 0.501          tap remapped on 20 spares (E2),
                         (A1 / B1)        (A1 / B1)        (A1)                  slew 0.810 / 0.814 ns, not signed
                                                                                 off; views of A1 and B1; A and B
                                                                                 as 1.1 (R14)
1.4      466432d         +0.303           +0.114           3.334, 0.475          speed grade at 100 MHz, signed off
                         (grade)          (grade)          (grade)               (G1, G2, R15); A, B, A1 and B1 as
                                                                                 1.3
1.5      4233d98         +0.171 / +0.165  +0.090 / +0.090  3.303, 0.362          revision B at 100 MHz, the ECO on
                         (grade / level)  (grade / level)  (both)                the grade closed at revision B's
                                                                                 budgets, both signed off (G3, G4,
                                                                                 H1, R16); A, B, A1 and B1 as 1.4
1.6      a418531         +0.433           +0.125           3.475, 0.406          revision C, rectangle of 5.98 mm2
                         (revision C)     (revision C)     (revision C)          with metal revision 1 in base logic,
                                                                                 signed off (C1, C2, R17); the other
                                                                                 six levels as 1.5
1.7      bec4466         +0.341           +0.106           3.373, 0.546          revision D, gated memory clocks,
                         (revision D)     (revision D)     (revision D)          127.65 mW against 159.0, signed off
                                                                                 (D1, D2, R18); the other seven
                                                                                 levels as 1.6
1.8      3e9db99         +0.780 / +0.754  +0.106 / +0.106  3.399, 0.507          register bridge mend on all eight
                                                           (A)                   levels, metal-only on each routed
                                                                                 database; D not signed off while
                                                                                 its memory clock report fails (R19)
=======  ==============  ===============  ===============  ====================  ====================================

Release 1.8 is commit 3e9db99. It mends the register bridge on every
level (specification, section 16): the reg_clk-side synchronizers of the
acknowledge and of the clk domain's run status no longer take
``reg_rst_n``. The RTL patch is ``eco/bridge/``, and each level's
routed database takes the mend as a metal-only change of four reset
pins before its final report. Run R19 signed off A, B, C, the grade and
revision B at 100 MHz, and A1 and B1 fail on their open slew item alone.
Revision D passes sign-off, but its memory clock report fails on
``u_row3``, so it is not signed off (section 15.4).

Release 1.7 is commit bec4466. It adds revision D, the level
``defect_detector_revd``: revision C with the clock of every memory
port edge that does no access stopped, which lowers the power on the
workload at tt from 159.0 to 127.65 mW (specification, section 15). The
eight single-port memories have no port-1 clock and a clock gate on
port 0, and the previous-turn banks keep both clocks. Run D1 tried the
clock structure in four attempts after global route, and run D2 laid
the level out and signed it off with ``--record``. Run R18 rebuilt all
eight levels from a fresh clone of bec4466 with ``--release``. The DEFs
of the seven earlier levels equal release 1.6's, and revision D's
equals run D2's (``11238b21533708ed517a942700b78865``). The stage rules
now rebuild on the content of their inputs (run K1).

Release 1.6 is commit a418531. It adds revision C, the level
``defect_detector_revc``: a new layout from synthesis of metal revision
1's patched RTL in a rectangle of 4,106.88 x 1,455.00 um built from its
parts, for a slot of at most 4,200 x 1,500 um in the top level's next
floorplan, at revision B's budgets and 90 MHz (specification, section
14). ``STATUS.fifo_full`` is an ordinary scan flip-flop, so the
occupancy tap that A1 and B1 cannot close does not exist. Run C1 tried
the clock in three arrangements before the outline was kept, and none
reached the trial's 3.3 ns goal. Run C2 laid the level out and signed it
off with ``--record``, and run R17 rebuilt all seven levels from a fresh
clone of a418531 with ``--release`` in 88 minutes. The DEFs of the six
earlier levels equal release 1.5's, and revision C's equals run C2's
(``753cb5699add4870d3b28c1333464439``). The README went back to a short
page, and its per-level tables and the release history moved here.

Release 1.5 is commit 4233d98. It adds revision B at 100 MHz, the level
``defect_detector_revb_100mhz``: revision B's I/O ECO run on the 100 MHz
grade's routed database, with revision B's event pins, pin order and
budgets at 10.0 ns (``doc/spec.rst``, section 13). To make it, the
grade's own layout is now closed at revision B's budgets, as revision
A's is at 90 MHz, and the grade is signed off again. The level has its
own constraints per mode and sign-off configuration with its locked
limits, and shares the grade's design file. Revisions A, B, A1 and B1
keep their DEFs.

* The grade: run G3 closed its layout at revision B's budgets. The
  ``evt_ready`` path, which needed 4.37 ns inside the block on the
  layout of release 1.4 against the 3.57 ns that revision B leaves at
  10 ns, needs 3.51 ns, within the 3.95 ns target. It was the first of
  three planned attempts, so the FIFO output stage rewrite and useful
  skew were not made and the RTL stays frozen. Run G4, its whole
  sign-off at its own limits with ``--record``, ended in ``SIGNOFF
  PASS`` (30 passed), with setup +0.171 ns at ss, hold +0.090 ns at ff
  and 100 Mpixel/s. Its DEF is now
  ``e7d658c87e46a2b977086b7fda452c3f``.
* Revision B at 100 MHz: run H1, the ECO on G3's database and the
  level's whole sign-off with ``--record``, ended in ``SIGNOFF PASS``
  (30 passed), with setup +0.165 ns at ss, hold +0.090 ns at ff,
  ``evt_ready`` at +0.215 ns, 66 cells added and 66 moved against the
  grade, and every own check passing.
* Release: run R16, ``make -j2 -O -k signoff SIGNOFF_FLAGS=--release``
  on a fresh clone of 4233d98, rebuilt all six levels and gave
  ``SIGNOFF PASS`` for revision A (30 passed), revision B (31), the
  grade (31) and revision B at 100 MHz (31), and ``SIGNOFF FAIL`` for A1
  and B1 (30 passed each), which fail only on the open slew item of the
  occupancy tap. Every own check passed on all six. The DEFs of A, B, A1
  and B1 equal release 1.4's by MD5, the grade's equals G4's and the
  level's H1's. The run took 79 minutes, in two lanes of seven cores,
  with a peak of 30.7 GB in use.

Release 1.4 (commit 466432d) added the speed grade at 100 MHz, the level
``defect_detector_100mhz``: revision A's RTL, outline, pins, pin order,
scan chains and latencies, with ``clk`` closed at 10.0 ns
(``doc/spec.rst``, section 12), signed off in runs G2 and R15.

Release 1.3 (commit 6e6ba40) remapped the tap of metal revision 1 on the
FIFO's occupancy net (run E2). Metal revision 1 is ``STATUS`` bit 7
``fifo_full`` and the ``REVISION`` register at 0x02 (``doc/spec.rst``,
section 11), made in metal only on 20 spare cells, as revision A1 on
revision A's routed database and revision B1 on revision B's. Its tap
misses the slew limit at ss (0.810 and 0.814 ns against 0.75 ns), which
stays open in ``signoff/pending``, so A1 and B1 are not signed off with
``--release`` (run R14).

Release 1.2 (commit 0127ff3) added metal revision 1 on 19 spares (runs
E1, R12). Release 1.1 (commit 9c9dcd4) added the spare cells and gave
the hand-off views and the clock figures the parasitics of sign-off's
own extraction (run X1). It was signed off in runs R10 and B4 and, from
a fresh clone, R11.

Release 1.0 builds from its own commit: after R11 a fresh clone of
e6bbafb reached GDS and gave R7's clock figures (``runs/signoff_r11.rst``,
section 5); its sign-off was not run again. Its documents there give
its figures.
