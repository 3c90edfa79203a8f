.. ------------------------------------------------------------------
.. design_review.rst : plan review findings and their coverage
.. ------------------------------------------------------------------

===========================================
Defect Detector Partition: Design Review
===========================================

1 First review of the plan
==========================

The plan was reviewed before design work against the requirements alone.
Eight faults were shown, each with a failing case, and the plan was fixed
for all of them. The following table gives each finding with the test or
run that covers it. Bench runs are named by their ``+test`` plusarg.

===  ======================================================  ========  ===========================================  ======================================
No.  Failing case                                            Severity  Fix                                          Covered by
===  ======================================================  ========  ===========================================  ======================================
1    Ten or more double-record pixels with ``evt_ready``     High      Admit a record only while at most nine are   bench ``burst``; latency assertion in
     high queue two records a cycle against one leaving,               ahead; refused records are dropped and       every run
     so later records leave after 25 to 31 cycles                      counted
2    A start of field right after the old field's last       High      The start of field travels as a marker, and  bench ``fields``
     sample switches configuration and window while the                each stage switches when it arrives
     old field's last windows are still in flight
3    A start of field during a reprogram of about ten        Medium    Holding registers load into the active       bench ``fields``
     registers runs a field on a mix of settings                       copies at the first start of field after a
                                                                       commit; a status bit shows it pending
4    N = 2,048 with 2,048 columns at step 1.0: the last      Medium    Index N is the next turn's sample 0; u has   bench ``workload`` (``pixel_msps``);
     pixel waits for sample 2,048, every row runs short,               12 integer bits; the geometry rule allows    model test of the last column
     and the throughput falls to 88.6 Mpixel/s                         2,048 columns at step 1.0
5    Noise-state memories hold unknown values after          Medium    On grid row 0 the noise state is not read    four-state reset simulation; gate-level
     power-up, so the first threshold compares against an              and is written from the initial noise        runs from random memory contents; bench
     unknown; columns inherit another field's noise                                                                 ``fields`` (different ``GRID_COLS``)
6    Samples and a start of field lost after ``rst_n``       Medium    Samples are accepted from the third edge     bench ``rst_core`` and ``rst_reg``
     rises; a retried access that took effect; cleared                 after release; an abandoned access may or
     read data after ``rst_n`` during the acknowledge                  may not have taken effect and no register
                                                                       has a read side effect; the read-data
                                                                       register has no reset
7    ``evt_ready`` registered at the pin duplicates one      Medium    ``evt_ready`` is the one input not           bench ``ready_random`` (protocol
     record and drops another                                          registered; it drives the output register    assertion); ``evt_ready`` timing at
                                                                       enable and read select directly              revision B's budget in the ECO sign-off
8    FIFO and event registers 3.07 mm from the clock pin     Medium    Every clk-domain cluster within about        clock script on every routed run
     give 3.3 to 3.8 ns of insertion against 3.5 ns                    2.5 mm of the clock pin; FIFO at the west
                                                                       end of the detector channel
===  ======================================================  ========  ===========================================  ======================================

2 Second review of the plan
===========================

A second reading of the plan and the requirements, with nothing run,
found five more cases. Each held for the plan, and the specification was
settled for each before the RTL was written.

===  ======================================================  ========  ===========================================  ======================================
No.  Failing case                                            Severity  Fix                                          Covered by
===  ======================================================  ========  ===========================================  ======================================
9    A receiver that accepts one record in a long stall      Medium    A stall flag, set by valid with ready low    bench ``ready_random``
     ends the back-pressure exception, so new records are              and cleared when the FIFO empties, lifts
     refused with free entries                                         the nine-record limit to the full 16
10   With an odd N the last pixel needs previous-turn        Medium    The current turn's sample 0 is kept in a     bench ``geometry`` (N = 2,047)
     index N-1 and index N (the current turn's sample 0)               register and serves as previous-turn index
     from the same bank in one cycle                                   N
11   The last pixel of a field waits for a sample that       Medium    ``FIELD_TURNS`` and ``TURN_SAMPLES`` are     bench ``geometry`` (field ends with no
     belongs to the next field                                         programmed; on the last turn sample N-1      further sample)
                                                                       stands in for index N
12   The row after a short turn interpolates with samples    Medium    The previous turn's sample count is kept;    bench ``geometry`` (short turn, then
     from two turns earlier                                            a pixel that needs a sample beyond it is     full turns)
                                                                       missing and ends the row
13   A ``reg_rst_n`` pulse while the request crosses lets    Medium    The reg_clk-side address, data and write     bench ``rst_reg``
     the clk side take a partly cleared address or data                enable registers have no reset and load
                                                                       only when a new request starts
===  ======================================================  ========  ===========================================  ======================================

3 Review of revision B
======================

The plan of revision B (specification, section 9) was reviewed against
the requirements alone before the ECO was written. Ten faults were
shown, none of them high. The section was fixed for each, and the
following table gives the test or run that covers it. B3 is the
sign-off run of revision B that passed, after B2 (``runs/signoff_b2.rst``).

===  ======================================================  ========  ===========================================  ======================================
No.  Failing case                                            Severity  Fix                                          Covered by
===  ======================================================  ========  ===========================================  ======================================
14   The 4.68 ns of ``evt_ready`` leaves out the capture     Medium    The reference is the register nearest the    sign-off B3, slack in both modes at
     register's early arrival, derate and setup, about 1               clock's mean at each corner; the deductions  ss, tt and ff; ``make eco-timing``
     ns; a fixed latency would be right at ss only, and                and the hold condition are stated
     hold at ff would be judged from the wrong edge
15   A new buffer that takes a removed cell's name counts    Medium    New cells start with ``eco_``; removed       ECO count (``make eco``) against the
     as moved or not at all; removed cells and diodes go               cells are reported and diodes count as       frozen figures of B3
     uncounted                                                         added
16   Repair acts on every violating path and can resize a    Medium    Clock cells, flops, latches, memories and    sign-off B3, ``frozen`` (logic,
     FIFO output register, a frozen flop and clock sink                cells outside the port cones are             clock_tree); ECO count of flops
                                                                       do-not-touch
17   A resized cell's pins move but its nets are not         Medium    Nets of resized cells are rerouted; other    sign-off B3, ``routing`` and
     rerouted; diode legalization moves neighbours; no                 cells stay locked; antennas are checked      ``antenna``
     antenna check after detailed routing                              after detailed routing and repaired
18   Nothing times the design after the reroute              Medium    Extraction and timing at three corners in    ``make eco-timing``; sign-off B3,
                                                                       both modes after the reroute                 ``slack``
19   "Same pin order" read clockwise puts ``evt_data[63]``   Medium    ``evt_ready`` lowest, ``evt_data[63]``       ``make eco-check`` (edge, layer,
     lowest, so the top's bus would cross itself                       highest; coordinates in the integration      pitch, order); integration notes
                                                                       notes
20   "Below 800.6 um" is 0.013 um above a third of the       Low       The bound is taken from the database and     ``make eco-check``
     die's height                                                      applied to the top of the highest shape
21   An inverter kept once for a whole ``evt_ready`` tree    Low       Only single-load chains are removed, one     sign-off B3, ``equiv`` and ``rtl``;
     can flip some loads; tie cells stay at the old place;             inverter kept where a chain has an odd       scan shift of all eight chains on
     scan paths are not in the equivalence check                       count; the scan shift simulation runs on     revision B's netlist
                                                                       revision B
22   Placing pins as a group places every unfixed pin        Low       Pins are placed one at a time; every other   ``make eco-check``; sign-off B3,
     again                                                             pin is compared with revision A              ``frozen`` (pins, pin_order)
23   The section lists no views for revision B               Low       A step writes revision B's views as for      ``make views``, ``make views-check``
                                                                       revision A
===  ======================================================  ========  ===========================================  ======================================

4 Review of the spare cells
===========================

The spare-cell section of the specification (section 10) was reviewed
against the requirements, the rest of the specification and the
insertion and check scripts, before the spares were signed off. Nine
faults were shown, two of them high. The section and the scripts were
fixed for each, and the following table gives the check or run that
covers it. Four fixes describe how a metal-only change is made; no such
change has been made, so they are covered by the procedure alone.

===  ======================================================  ========  ===========================================  ======================================
No.  Failing case                                            Severity  Fix                                          Covered by
===  ======================================================  ========  ===========================================  ======================================
24   Two ``clk`` spare flip-flops in every cluster put       High      Clusters beyond 2.5 mm hold no ``clk``       ``make flow-spares``; ``make flow-
     sinks up to 3.28 mm from the clock pin, beyond section            flip-flops; counts and cells corrected; the  clock`` at three corners
     8's 2.5 mm, and the counts and cell named did not                 check fails a ``clk`` spare beyond 2.5 mm
     match the plan
25   Resynthesizing the changed RTL and copying whole cones  High      Only the difference at cut nets is           procedure only; no change has been
     gives cells and gate counts that no spare mix holds,              synthesized, restricted to the spare mix,    made
     and a renamed spare flop reads as a removed and an                and mapped to the nearest free spares;
     added cell                                                        spare flops keep their names
26   Nothing is checked after the change's reroute, and a    Medium    Two spare diodes a cluster; the steps after  procedure only; ``make flow-spares``
     new long wire's antenna fault cannot be mended by                 the reroute (extraction, timing, clock       holds the diodes and their ties
     adding a diode under ``base_layers``                              figures, DRC, LVS, antennas, equivalence)
                                                                       and the eight changeable layers are listed
27   After a real change the check fails on every used       Medium    Lists of used and retired spares in the      ``make flow-spares`` (both lists empty
     spare forever, and freed gates are left with floating             plan; the check leaves used spares out and   so far)
     inputs                                                            fails a retired gate with an input off a
                                                                       tie cell
28   A plain spare flop used by a change is a register that  Medium    Spare flops are scan flops off the chains;   scan shift of all eight chains with
     scan neither loads nor observes, which breaks full                a change stitches a used one into the        the spares present; the stitch is
     scan                                                              nearest chain in metal                       procedure only
29   The section does not say which database a change goes   Medium    A change is made on revision A; revision     procedure only
     on, so revision B would miss it or break its frozen               B's ECO reruns on the changed revision A,
     logic                                                             and both sign off against the changed RTL
30   "Two or more clusters within reach of every unit" is    Medium    Claim dropped; the check measures each       ``make flow-spares`` (reach table)
     not measured and is false for some registers                      register's nearest cluster and fails beyond
                                                                       450 um
31   A 30 um clearance from memories lets a cluster centre   Low       Centres in the channel between two facing    insertion stage, seen to stop on a
     stand in the middle of a 120 um channel                           memories less than 200 um apart are          centre at (1,193, 300) um
                                                                       refused, with a 20 um margin
32   The 1% to 3% is cited to the requirements, one MUX2     Low       Range given as the project's; two MUX2 a     ``make flow-clock``; specification,
     cannot hold two bits, the delay of a 450 um wire                  cluster; no delay figure claimed; section 8  section 8
     leaves out the driver, and section 8's figures predate            measured again with the spares
     the spares
===  ======================================================  ========  ===========================================  ======================================

5 Review of metal revision 1
============================

Section 11 of the specification and the interface rows of metal
revision 1 were reviewed before the layout change was signed off, with
only the requirements, section 10, section 11 and the interface
specification to hand. The review worked the W1C race, each reset alone
in mid-traffic, the first access after each reset, ``fifo_full`` in the
cycle of a drop, the new flip-flop in scan and the distance from the
FIFO's full state to the free spares. It gave 21 findings, two of them
errors in the documents. The documents were corrected for each, and the
following table gives the test or run that covers it. Run E1 is the
record of the change's layout and of the sign-off of A1 and B1
(``runs/metal_e1.rst``).

===  ======================================================  ========  ===========================================  ======================================
No.  Failing case                                            Severity  Fix                                          Covered by
===  ======================================================  ========  ===========================================  ======================================
33   A clearing write that crosses as the FIFO leaves 16     Low       Both outcomes stated; "holds 16" is the      bench ``fifo_full`` (clear and fill
     records has one outcome stated, and "holds 16" is not             state of the FIFO's registers at the start   sweeps, 64 and 48 trials)
     tied to a clock edge                                              of the cycle
34   A write of 0 to bit 7 is not stated to leave it         Low       Stated in section 11.2                       bench ``fifo_full``
35   A clear of bit 7 from another strobe than bits 1 to 5   Medium    Section 11.2 requires one strobe; the        equivalence of A1 and B1 with the
     lets an abandoned write clear some named bits only                change taps the design's own ``STATUS``      patched synthesis; bench ``fifo_full``
                                                                       write strobe
36   "``fifo_full`` stays set" under ``reg_rst_n`` ignores   High      Row and general row corrected                bench ``fifo_full_resets`` for the
     an abandoned clearing write that took effect, and                                                              reset alone; an abandoned clearing
     "exactly the written value" is wrong for a W1C bit                                                             write is not a directed run
37   ``rst_n`` falls while a ``STATUS`` or ``REVISION``      Medium    The clk-domain access rows apply; a          bench ``fifo_full_resets`` and
     read is in flight                                                 ``REVISION`` read held by the reset returns  ``revision``
                                                                       1
38   "After the reset ends" is not defined for the first     Low       Section 5.1's release applies                bench ``fifo_full_resets`` (first
     access                                                                                                         ``reg_clk`` cycle after each reset)
39   A bump record dropped with 15 held while a record       Medium    Row added to the interface                   bench ``fifo_full`` (bump trials: no
     leaves never sets ``fifo_full``, and the interface                                                             record leaving, and one leaving in
     did not say so                                                                                                 each of cycles 17 to 23 across the
                                                                                                                    drop), on the RTL and the A1 and B1
                                                                                                                    netlists; model ``FifoFullTest``
40   The grown chain is known only from a run record, and    Medium    Section 11.3 names the flop, its neighbour   scan shift of A1 and B1, 915 flops
     revision A's patterns do not apply                                and chain 4 at 915 flops                     measured on chain 4
41   The flop's reset could be tapped ahead of the scan      Medium    Reset net of the other ``STATUS``            reset from unknown on both routed
     bypass, and the new scan hop could miss hold                      registers; shift mode is timed               netlists; slack in both modes (A1, B1)
42   The FIFO's count lies 1.5 mm from ``STATUS``, beyond    High      One long wire with buffers in c03, c18 and   runs E1, E2 and R14; the tap's
     a drive-2 spare's reach, and the tapped net takes the             c19; logic beside ``STATUS`` and the bridge  0.810 and 0.814 ns at ss (A1, B1)
     new load                                                          (E2: the XNOR's loads on c03's ``buf_2``)    against 0.75 ns is not met; section
                                                                                                                    10.7 gives the reach needed
43   "Nearest cluster" is not defined, and two NOR2 a        Low       Mapping arranged by cluster, with the        run E1 (spares by cluster)
     cluster spread a decode                                           slew and load limits, section 10.5
44   The sign-off table leaves out slew, crossings,          High      Rows added to section 11.4                   sign-off of A1 and B1
     coverage, mutants, routing and the grid, and names no
     bench run
45   Supply shapes on met1 to met4 are not held by the       Low       The frozen layers hold every net on the      frozen, grid and ir checks of A1 and
     frozen table                                                      eight layers but the rerouted ones           B1
===  ======================================================  ========  ===========================================  ======================================

The other findings are notes. ``REVISION`` stalls while ``rst_n`` is low,
so boot software that probes early reads ``ID`` instead. A1 and B1 both
read 1 there. No gate is retired, so no long tie wire is drawn. The IR
drop limit of 3% per rail is the specification's, as for revisions A and
B. The requirements name revisions A and B only; the spare cells and the
metal revisions come from section 10 of the specification and are not
asked for by the requirements.

6 Review of the speed grade at 100 MHz
======================================

The plan of the grade was reviewed against the requirements, the
grade's limits and the run records of revision A. Four faults were
shown. The specification, section
12, was written with each fixed, and the following table gives the test
or run that covers it. Run G1 is the record of the grade's trial and
layout (``runs/grade_g1.rst``). No RTL change was made for the grade, so
no further review was needed.

===  ======================================================  ========  ===========================================  ======================================
No.  Failing case                                            Severity  Fix                                          Covered by
===  ======================================================  ========  ===========================================  ======================================
46   Revision A's worst setup paths lose 1.111 ns at 10.0    High      Setup budget at 10 ns stated, every          run G1 (paths by unit at placement,
     ns: the noise estimator's +0.780 ns (R10) becomes                 latency kept; paths closed by mapping,       global route and after routing);
     -0.331 ns and the kernel's multiply chain about                   sizing, placement or logic moved between     the locked bench at 10 ns on the RTL
     -0.39 ns, no setup budget at 10 ns is given, and no               existing stages (section 12.3)               and on the synthesized and routed
     stage can be added, since the bench checks the cycle                                                           netlists
     of every record (kernel figure from run P1)
47   Revision A's flow closes its port paths at revision     High      The grade has its own constraints per mode   sign-off's ``sdc`` and ``slack``
     B's budgets, so at 10 ns ``evt_ready`` would get                  at 10.0 ns with revision A's budgets, its    checks on the grade; the bench's
     3.57 ns against about 4.04 ns needed, and the SDC and             own flow settings without revision B's       ``pixel_msps`` at 10 ns
     design file state 11.111 ns                                       margin and its own design file; revision
                                                                       B at 100 MHz is left out (integration
                                                                       notes, section 11.3)
48   9.155 ns was taken as the memories' minimum period at   Low       The grade rests on the half-cycle read,      sign-off's ``slack`` on the read
     ss; it is the slack of the minimum-period check                   marked as an estimate on the typical view    capture registers (estimate); run G1
     against the only view, which is typical                           (section 12.4)                               (2.06 ns at ss)
49   The limits held the remaining ports at 45% of their     Low       The catch-all budget of the grade is 5.0 ns  sign-off's ``sdc`` check on the grade
     clock, 4.5 ns at 10 ns, against the 5.0 ns that the               in ``func``
     scan ports on ``clk`` keep at 90 MHz
===  ======================================================  ========  ===========================================  ======================================

Also checked and found sound: the port budgets in nanoseconds (5.27 ns
left to the sample inputs and 4.67 ns to the event bus), clock insertion
and skew, budgets counted from the mean arrival, hold at ff, IR drop with
each memory at 6.7 mW, and the bench's figure at 10 ns.

7 Review of revision B at 100 MHz
=================================

The plan of revision B at 100 MHz (specification, section 13) was
reviewed against the requirements, the new limits and the run records of
the grade and of revision B. Six faults were shown. The specification
was written with each fixed, and the following table gives the test or
run that covers it. Runs G3 and G4 are the grade's layout at revision
B's budgets and its sign-off (``runs/grade_g3.rst``,
``runs/grade_g4.rst``), and run H1 is the level's ECO and sign-off
(``runs/revb100_h1.rst``). The layout of G3 closed ``evt_ready``, so the
output stage rewrite of finding 52 and the useful skew of finding 50 were
not made, and the RTL stays as frozen.

===  ======================================================  ========  ===========================================  ======================================
No.  Failing case                                            Severity  Fix                                          Covered by
===  ======================================================  ========  ===========================================  ======================================
50   The 0.31 ns by which the capture clock of               High      The derate is stated, with a layout target   own clock figures at every corner
     ``evt_data[49]`` arrives before the reference was                 of 3.95 ns for the ``evt_ready`` path        (G4, H1); sign-off's ``slack`` with
     read as skew to recover. It is the 5% derate on                   before skew; skew is the last fix, only in   the ``evt_ready`` path and the event
     about 3.06 ns of insertion. Useful skew is bounded by             a sub-tree below the balance point, at       outputs before and after (G3, H1);
     the 0.6 ns skew limit (about 0.40 ns at ss), costs                most about 0.40 ns (section 13.4)            no skew was needed
     the event outputs 1.05 times the delay, and a delay
     in a trunk branch is padded into every other branch
     (insertion about 3.73 ns)
51   A new layout of the grade's netlist for the level       High      The grade's own layout is closed at          sign-off's ``frozen`` and touched-cell
     moves nearly every cell, builds a new tree and                    revision B's budgets and signed off again;   goals against the grade's routed DEF
     restitches the chains, so it is not an ECO on the                 the level is revision B's ECO on it, with    (H1); the grade's whole sign-off with
     grade, and an ECO counted against an unreleased base              revision B's limits and frozen table         ``--release`` (R16); scan shift on all
     is neither delivered nor signed off                                                                            eight chains (G4, H1)
52   A rewrite of the FIFO output stage as ``evt_ready ?     High      Any rewrite keeps the registers and the      not made: run G3 closed the path
     head_record : hold`` drops ``have_record`` from the               function, is a patch set applied to a        without it, so the levels use the
     data enable. With valid and ready high and no record              copy, and is proved register for register    frozen RTL, held by sign-off's ``rtl``
     stored it loads the next slot, which the bench does               equal to the frozen RTL before the bench     and ``equiv`` checks (G4, H1)
     not compare, and every check that reads the copy                  and the mutants run on it
     would pass
53   An ECO on the grade as it was (about -0.69 ns           Low       The ECO comes last, on a grade closed at     run G3 (``evt_ready`` by attempt);
     expected) came first among the attempts, and repair               revision B's budgets                         ECO counts of run H1
     on that database resized more than the 1,000 cells
     that the ECO may touch
54   The catch-all entry of 5.0 ns in ``func`` also          Low       Both 100 MHz limits files hold chain 7 at    sign-off's ``sdc`` check on the grade
     matches ``scan_in[7]`` and ``scan_out[7]``, which                 18 ns on ``reg_clk`` in ``func``, ahead of   (G4) and on the level (H1)
     run on ``reg_clk``, so an SDC with chain 7 at 5.0 ns              the catch-all
     would pass
55   The event run lies between ``scan_out[7]`` and the      Low       The frozen table's exceptions are the event  sign-off's ``frozen`` (H1)
     south-west corner, so that pin's neighbour changes                pins and ``scan_out[7]``, as in revision B
     and the frozen pin order fails
===  ======================================================  ========  ===========================================  ======================================

Also checked and found sound: the ``evt_ready`` arithmetic (4.37 ns
against 3.57 ns on the grade's first layout), revision B's path at 10 ns
(about -0.36 ns), the sample inputs, the event outputs on either layout,
hold and removal at ff with skew at its ceiling, the modes of every
period and budget, the first-match order of the budgets, memory power,
IR drop, throughput, die area, the cell ceiling and the layers.

8 Review of revision C
======================

The plan of revision C, the rectangular outline with metal revision 1
in base logic (specification, section 14), was reviewed against the
requirements, the plan and the memory's kit view, with the records of
revision A. Three faults were shown. The specification was written with
each fixed, and the following table gives the test or run that covers
it. Run C1 is the outline trial through clock-tree synthesis and global
route (``runs/revc_c1.rst``), and run C2 the level's layout and
sign-off (``runs/revc_c2.rst``).

===  ======================================================  ========  ===========================================  ======================================
No.  Failing case                                            Severity  Fix                                          Covered by
===  ======================================================  ========  ===========================================  ======================================
56   The clock's reach was counted from a root in the        High      Reach counts from the pin, which stands      the trial's clock figures at ss by
     middle of the channel. Insertion counts from the pin,             over the gap nearest the middle with the     the own clock script, three
     which stands over a gap about 0.26 mm off the middle,             root at that gap's mouth; end memories'      arrangements (C1); the level's own
     so the longest path is about 3.7 mm, and revision A               clock pins face the middle; the FIFO stands  clock figures at every corner after
     measured 3.40 ns at about 2.5 mm against an estimate              toward the middle; the outline is fixed      routing (C2)
     of 2.7 ns: about 4 ns against 3.5 ns                              only after a trial, and 3.5 ns stays
57   A die of 4,050 x 1,470 um did not hold its parts: the   High      The outline is built from its parts,         the level's floorplan check in CI and
     column, five memories and four gaps take 4,065.5 um,              4,106.88 x 1,455.00 um (section 14.2), and   its failure on a die 20 um narrower;
     so the east memories would stand past the edge whose              the floorplan check asserts that the parts   sign-off's ``die_area_um2`` goal (C2)
     port-1 pins need 20 um of rows, and a 40 um strip                 sum to the outline
     makes it 6.035 mm2, over 6.0 mm2
58   No rectangle of 5.6 mm2 or more fits inside the L (the  Medium    A new slot of at most 4,200 x 1,500 um, of   the level's floorplan check in CI
     largest is 2,342.6 x 2,401.8 um), and the planned die             which the level uses at most 6.0 mm2; the
     is about 500 um wider than the L's bounding box, so               specification gives the outline and its
     the top level cannot take the L's room back                       place in the slot
===  ======================================================  ========  ===========================================  ======================================

Also checked and found sound: the inside budgets (5.18 ns for the
samples, 4.68 ns for the event bus, 5.0 ns for chains 0 to 6), the
channel height, utilization of 54 to 56% with macros counted, the pin
counts against the edges (95 on the upper west half, 66 on the lower
third, 15 on the east middle third), the load on the gaps, the read
port of the previous-turn banks facing the channel when mirrored, the
``evt_ready`` path against 4.68 ns, the spare reach rule against metal
revision 1's 133 um miss, and the patched RTL with ``fifo_full`` as a
scan flip-flop.

9 Review of revision D
======================

The plan of revision D, power recovery on revision C (specification,
section 15), was reviewed against the requirements, the plan, the
level's limits and the memory's kit view, with revision C's records.
Three faults were shown. The specification was written with each fixed,
and the following table gives the test or run that covers it. Run D1 is
the clock trial through clock-tree synthesis and global route
(``runs/revd_d1.rst``), and run D2 the level's layout and sign-off
(``runs/revd_d2.rst``).

===  ======================================================  ========  ===========================================  ======================================
No.  Failing case                                            Severity  Fix                                          Covered by
===  ======================================================  ========  ===========================================  ======================================
59   The plan gated port 0 of the previous-turn banks too.   High      Both ports of the banks stay ungated. Only   the trial's arrival at every memory
     Their clock pins are the farthest ``clk`` sinks, at               port 0 of the six row-buffer and two         clock pin at ss and ff (D1); the
     the east end of both rows, and a gate stage there                 noise-state memories is gated, which gives   level's insertion at every corner
     adds about 0.3 ns to the longest branch, about 3.7 to             about 129 mW against 135 mW by the           after routing (D2)
     3.8 ns against 3.5 ns, for 2.5 mW                                 estimate
60   The trial was held to the 3.5 ns limit after            Medium    The trial runs through global route and is   the trial's figures beside the routed
     clock-tree synthesis alone. Revision C's insertion                accepted at 3.43 ns or less at ss, with      level's (D1, D2)
     grew by 69 ps from its trial (3.406 ns) to the                    skew at ss and ff
     extracted tree (3.475 ns), so a trial at 3.45 ns
     would pass and the routed tree would miss
61   A gated memory's clock pin trails the registers that    High      Each gated memory's input registers hang     hold at ff on the memory input pins
     drive its inputs by about the gate's delay. Hold at ff            below a matching gate with its enable tied   and the pin against its input
     on ``addr0``, ``wmask0``, ``din0``, ``csb0`` and                  high on the same chain end as the memory's   registers, at the trial and after
     ``web0`` is then about the flop's clock-to-output plus            gate, so that the pin never trails them;     routing (D1, D2); the memory input
     0.056 ns less 0.05 ns less that delay, and revision               memory input nets take no cell from the      nets held from the clock tree on,
     C's worst hold (+0.125 ns) is already into a memory's             clock tree on                                checked by the floorplan check (D2)
     ``din0``. Those pins take no hold buffer, as the view
     limits their input slew to 0.04 ns
===  ======================================================  ========  ===========================================  ======================================

Also checked and found sound: the power estimate from the memory model
(13.808 pJ on each edge in every select state, 2.49 mW a pin, 49.7 mW
for twenty pins, 19.9 mW on the eight unused port-1 pins, so tying
those alone gives about 139 mW and the goal needs more), the gate's
enable timing from the select register, the passed falling edge and the
half-cycle read capture, writes, reset, shift through the gates' test
enable, the equivalence plan, and the comparison on the same case,
corner and memory allowance.

10 Review of the register bridge mend
=====================================

The mend of the register bridge (specification, sections 5.2 and 16)
was checked against the interface notes, the RTL of ``reg_bridge`` and
the make rules of every level. Three faults were shown, each fixed
before the sign-off of run R19 (``runs/signoff_r19.rst``), which covers
all eight levels.

===  ======================================================  ========  ===========================================  ======================================
No.  Failing case                                            Severity  Fix                                          Covered by
===  ======================================================  ========  ===========================================  ======================================
62   ``u_ack_sync``, the reg_clk-side copy of the            High      Both reg_clk-side synchronizers leave the    the bench's ``rst_reg`` run on the
     acknowledge, is cleared by ``reg_rst_n`` as                       reset; no other reg_clk register holds       mended RTL of each level and on each
     ``u_core_sync`` is. After a reset of the reg_clk                  clk-domain state                             routed netlist (R19)
     domain alone, an access can start while the clk
     side still holds the acknowledge of the one before,
     and complete on that stale acknowledge
63   The checks of metal revision B1 passed revision B's     High      The clock report takes its SDC as            own checks of A, B, A1 and B1 with no
     SDC to the clock report as ``FLOW_SDC``, a setting of             ``CLOCK_SDC``, which no stage key holds      stage of revision A run again (R19)
     revision A's stage keys, which then rebuilt revision
     A with revision B's constraints
64   The metal-only change, routed without the timing        Medium    The change reads the libraries and SDC       the stage's route and antenna check on
     views, left one pin of each changed net open on                   before it routes                             every level (R19)
     revision A
===  ======================================================  ========  ===========================================  ======================================
