.. ------------------------------------------------------------------
.. README.rst : table of runs
.. ------------------------------------------------------------------

====
Runs
====

Each run that decided something has a row below and a short record in
this folder. Slacks are at ss_100C_1v60 for setup and hold, with 5%
derates and 0.33 ns setup uncertainty, and with ideal clocks until the
tree is built. Overflow is the global router's total overflow where a
global route was run, and the placer's density overflow otherwise. Area
is the placed standard-cell area without taps.

The following table lists the runs.

====  ==========  =====================  ========  ========  ========  ===========  =====  ===========  ===========================
Run   Commit      Stage reached          WNS (ns)  TNS (ns)  Hold      Overflow     DRC    Area (um2)   Record
====  ==========  =====================  ========  ========  ========  ===========  =====  ===========  ===========================
S1    6fc65ad     synthesis, KCOLS 3-7   -         -         -         -            -      230,233 to   ``synthesis_kcols.rst``
                                                                                           311,902
F1    trial       global route, 60 um    +0.84     0         -         2,042        -      -            ``macro_spacing.rst``
F2    trial       detailed route 120 um  +0.85     0         -         23           34     -            ``macro_spacing.rst``
P1    6d48e4a     global placement       +0.72     0         +0.34     0.0997       -      394,784      ``placement_p1.rst``
M1    559e27d     mutants on the RTL     -         -         -         -            -      -            ``mutants_m1.rst``
T1    trial       sign-off, routed       +0.416    0         -0.75     -            0      -            ``signoff_t1.rst``
R1    96a12d3     sign-off, routed       +0.667    0         +0.100    13 (adj.)    0      423,232      ``signoff_r1.rst``
R2    71cc97f     sign-off, clean clone  +0.667    0         +0.100    13 (adj.)    0      423,232      ``signoff_r2.rst``
R3    b227f08     sign-off, rev. B port  +0.337    0         +0.124    5 (adj.)     0      419,660      ``signoff_r3.rst``
                  margin, record fails
R4    b227f08     sign-off, --record     +0.337    0         +0.124    5 (adj.)     0      419,660      ``signoff_r3.rst``
M2    b227f08     mutant survivors       -         -         -         -            -      -            ``mutants_m2.rst``
B0    trial       rev. B pins, global    +0.12     0         -         -            -      -            ``revb_trial_b0.rst``
                  route
B1    trial       rev. B pins, detailed  +0.12     0         +0.12     -            0      -            ``revb_trial_b0.rst``
                  route
R5    27a0b7a     sign-off, memory LEF   +0.337    0         +0.124    5 (adj.)     0      419,660      ``signoff_r5.rst``
                  with gate areas
R6    7c2ab07     sign-off, clean clone  +0.337    0         +0.124    5 (adj.)     0      419,660      ``signoff_r6.rst``
M3    97d950f     mutant survivors 22,   -         -         -         -            -      -            ``mutants_m3.rst``
                  97
R7    342bf55     sign-off, clean clone  +0.316    0         +0.113    11 (adj.)    0      421,164      ``signoff_r7.rst``
                  with skew fix,
                  --record
B2    7cc3adc     rev. B ECO sign-off,   +0.315    0         +0.112    -            0      420,404      ``signoff_b2.rst``
                  frozen pin order
                  fails
B3    26a04e4     rev. B ECO sign-off,   +0.315    0         +0.112    -            0      420,404      ``signoff_b2.rst``
                  --release
R8    e6bbafb     release 1.0, both      +0.316,   0         +0.113,   11 (adj.)    0      421,164,     ``signoff_r8.rst``
                  revisions, clean       +0.315              +0.112                        420,404
                  clone
R9    8bcd797     rev. A sign-off,       +0.316    0         +0.113    11 (adj.)    0      421,164      ``signoff_r8.rst``
                  --release
X1    e87e9ec     views on sign-off's    +0.316,   0         +0.113,   -            -      -            ``parasitics_x1.rst``
                  extraction, release    +0.315              +0.111
                  1.0 layout
SP1   trial       GDS, 422 spares        -         -         -         -            -      -            ``spares_sp.rst``
SP2   trial       GDS, spare flops       -         -         -         -            -      -            ``spares_sp.rst``
                  drive 1
SP3   4947aae     sign-off stopped in    +0.592    0         +0.117    -            -      -            ``spares_sp.rst``
                  DRC, 412 spares
SP4   10a70b0     GDS, 490 spares        -         -         -         -            -      -            ``spares_sp.rst``
R10   0d59ae7     sign-off, spares,      +0.780    0         +0.122    27 (adj.)    0      431,784      ``signoff_r10.rst``
                  --record
B4    0d59ae7     rev. B ECO sign-off,   +0.753    0         +0.120    -            0      431,003      ``signoff_r10.rst``
                  spares, --record
V1    71f37e3     models' late clock-    -         -         -         -            -      -            ``models_v1.rst``
                  to-output tables
R11   9c9dcd4     release 1.1, both      +0.780,   0         +0.122,   27 (adj.)    0      431,784,     ``signoff_r11.rst``
                  revisions, clean       +0.753              +0.120                        431,003
                  clone, --release
M4    0127ff3     mutants, patched RTL   -         -         -         -            -      -            ``mutants_m4.rst``
E1    0127ff3     metal rev. A1 and B1,  +0.780,   0         +0.122,   -            -      431,784,     ``metal_e1.rst``
                  sign-off without DRC   +0.750              +0.120                        431,003
                  and LVS
R12   0127ff3     release 1.2, clean     +0.780,   0         +0.122,   -            0      431,784,     ``signoff_r12.rst``
                  clone, --release; A    +0.753,             +0.120,                       431,003,
                  and B pass, A1 fails,  +0.780              +0.122                        431,784
                  stopped before B1
D1    0127ff3     B1 DRC, LVS            -         -         -         -            0      -            ``signoff_r12.rst``
D2    85dd726     A1, B1 frozen, goals,  -         -         -         -            -      -            ``signoff_r12.rst``
                  --record
E2    b15194c     occupancy tap, six     +0.606,   0         +0.122,   -            -      431,784,     ``metal_e2.rst``
                  mappings; A1 and B1    +0.608              +0.120                        431,003
                  timing, layout,
                  --record
R13   6e6ba40     release 1.3, clean     +0.780,   0         +0.122,   -            0      -            ``signoff_r13.rst``
                  clone, --release; A    +0.753              +0.120
                  and B pass, cut off
                  in A1 and B1
R14   988e550     release 1.3, clean     +0.780,   0         +0.122,   -            0      431,784,     ``signoff_r14.rst``
                  clone, --release; A    +0.753,             +0.120,                       431,003,
                  and B pass, A1 and B1  +0.606,             +0.122,                       431,784,
                  fail on the open slew  +0.608              +0.120                        431,003
                  item
G0    trial       global route, rev. A   +0.41     0         -         17 (adj.)    -      -            ``grade_g1.rst``
                  netlist at 10 ns
G1    6797390     GDS, 100 MHz grade     +0.30     0         -         27 (adj.)    0      -            ``grade_g1.rst``
                  (global route WNS)
G2    38a0625     grade sign-off,        +0.303    0         +0.114    27 (adj.)    0      433,164      ``grade_g2.rst``
                  --record
R15   466432d     release 1.4, clean     +0.780,   0         +0.122,   -            0      431,784,     ``signoff_r15.rst``
                  clone, --release; A,   +0.753,             +0.120,                       431,003,
                  B and the grade pass,  +0.606,             +0.122,                       431,784,
                  A1 and B1 fail on the  +0.608,             +0.120,                       431,003,
                  open slew item         +0.303              +0.114                        433,164
V2    fb3e20a     grade's models, one    -         -         -         -            -      -            ``models_v2.rst``
                  constraint left out
G3    58bd558     GDS, grade at rev. B   +0.06     0         -         1 (adj.)     0      -            ``grade_g3.rst``
                  budgets (routed,
                  extracted, at 6.1 ns)
G4    58bd558     grade sign-off,        +0.171    0         +0.090    1 (adj.)     0      430,303      ``grade_g4.rst``
                  --record
H1    4233d98     rev. B ECO on G3,      +0.165    0         +0.090    -            0      429,783      ``revb100_h1.rst``
                  100 MHz, sign-off,
                  --record
R16   4233d98     release 1.5, clean     +0.780,   0         +0.122,   -            0      -            ``signoff_r16.rst``
                  clone, --release; A,   +0.753,             +0.120,
                  B, both 100 MHz        +0.606,             +0.122,
                  levels pass, A1 and    +0.608,             +0.120,
                  B1 fail on the open    +0.171,             +0.090,
                  slew item              +0.165              +0.090
C1    trial       rev. C outline trial,  +0.27     0         +0.15     0            -      -            ``revc_c1.rst``
                  global route, three
                  clock arrangements
C2    826ed21     rev. C GDS and         +0.433    0         +0.125    0            0      432,590      ``revc_c2.rst``
                  sign-off, --record
R17   a418531     release 1.6, clean     +0.780,   0         +0.122,   -            0      -            ``signoff_r17.rst``
                  clone, --release; A,   +0.753,             +0.120,
                  B, both 100 MHz        +0.606,             +0.122,
                  levels and C pass, A1  +0.608,             +0.120,
                  and B1 fail on the     +0.171,             +0.090,
                  open slew item         +0.165,             +0.090,
                                         +0.432              +0.125
K1    66a08ca     stages keyed on        -         -         -         -            -      -            ``stage_keys_k1.rst``
                  content, check and
                  fault
D1    trial       rev. D clock trial,    +0.14     0         +0.15     0            -      -            ``revd_d1.rst``
                  global route, four
                  attempts
D2    bec4466     rev. D GDS and         +0.341    0         +0.106    0            0      427,275      ``revd_d2.rst``
                  sign-off, --record
R18   bec4466     release 1.7, clean     +0.780,   0         +0.122,   -            0      -            ``signoff_r18.rst``
                  clone, --release; A,   +0.753,             +0.120,
                  B, both 100 MHz        +0.606,             +0.122,
                  levels, C and D pass,  +0.608,             +0.120,
                  A1 and B1 fail on the  +0.171,             +0.090,
                  open slew item         +0.165,             +0.090,
                                         +0.432,             +0.125,
                                         +0.341              +0.106
R19   3e9db99     release 1.8, bridge    +0.780,   0         +0.106,   -            0      -            ``signoff_r19.rst``
                  mend on every level,   +0.754,             +0.106,
                  --release; A, B, both  +0.606,             +0.106,
                  100 MHz levels, C and  +0.608,             +0.106,
                  D pass, A1 and B1      +0.171,             +0.090,
                  fail on the open slew  +0.165,             +0.090,
                  item; D's memory       +0.432,             +0.125,
                  clock report fails     +0.341              +0.106
====  ==========  =====================  ========  ========  ========  ===========  =====  ===========  ===========================

R17 gives the figures of A, B, A1, B1, the grade, revision B at
100 MHz and revision C in that order, and R18 and R19 those and
revision D's; R19's hold includes the removal of resets. C1's slacks are those after the tree on the placement estimate in the
adopted arrangement, and its hold is the repair's margin at that stage.
C1 ran from commits that were not yet made, with the trial's spare
plan, so it carries no commit. C2's area is sign-off's cell area.

D1's slacks are those after the tree on the placement estimate in
attempt 4, and it ran from commits that were not yet made. D2's first
layout was routed at b8b7d30, and the one recorded at bec4466's content
adds the pad check on global routes; its area is sign-off's cell area.

F1 and F2 ran at ``KCOLS`` = 5 from scratch copies of the flow scripts
before the outline and pin scripts were committed, so they carry no
commit. Their worst slack is the placer's estimate.

B0 and B1 ran scratch scripts on R4's database, so they carry no commit.
B2 and B3 signed off revision B, the ECO of ``make eco`` on R7's
database, with ``signoff/defect_detector_revb.toml``. The ECO reroutes
only the touched nets, so the global router's overflow is not given.
B0's slack is the router's estimate at global route, and B1's comes from
the router's timing on extracted parasitics, with revision B's budgets.

T1, R1 to R11, B2 to B4 are whole sign-off runs. Their slacks are sign-off's, on
extracted parasitics, worst over both modes and the three corners (hold
at ff_n40C_1v95 for R1 to R11, in shift at ss_100C_1v60 for T1). Overflow
there is the global router's count of tracks over its adjusted capacity,
with free tracks on every such edge, and DRC is the sign-off deck's
count. T1 ran on a scratch copy of the layout scripts before they were
committed, so it carries no commit. The area of R1 to R11 and B4 is sign-off's
cell area of the routed design. R2, R6, R7, R8 and R11 to R16 are ``make signoff`` on a fresh clone, and R8
and R11 give revision A's figures first and revision B's second. R14
gives A, B, A1 and B1 in that order, R15 the grade after them, and R16
the grade and revision B at 100 MHz after those.

G0 to G4 are the 100 MHz grade at a ``clk`` period of 10.0 ns. G0 ran
the grade's flow on revision A's netlist in a scratch work folder, so
it carries no commit. G0's and G1's slacks are the router's estimate at
global route with the built tree; G2's and G4's are sign-off's. G3's
slack is the worst of the project's paths report at revision B's
budgets on sign-off's extraction, the margin that the grade keeps for
H1. G3 and G4 ran from the working tree whose build inputs were then
committed as 55b8234 to 58bd558. H1 is revision B at 100 MHz, the ECO
on G3's database; it reroutes only the touched nets, so no overflow is
given.

X1 timed release 1.0's layouts (R7's and B3's databases) with ``make
views-check`` after the extraction fix; its slacks are that check's,
revision A first. SP1 and SP2 ran the spare stage from scratch copies of
its scripts before they were committed, so they carry no commit. SP3's
slacks come from ``signoff run --only slack,electrical,clocks`` on its
database, after its whole sign-off run had been stopped in the DRC
check. SP4's layout is R10's, rebuilt at commit 0d59ae7, whose layout
scripts are those of 10a70b0.

E1 ran sign-off's function, logic, timing and layout groups on A1 and
B1, A1's figures first. It reroutes only the change's nets, so no
overflow is given. M4 ran the mutants of the patched RTL (metal revision
1) at release 1.1's bars. E2's slacks are sign-off's on A1 and B1 with
the adopted mapping, from ``--only timing,layout,frozen --record``; the
other mappings were judged by the metal stage's estimate and their
extracted slew (``runs/metal_e2.rst``).
R12 gives revision A's figures first, then B's, then A1's; R13 gives
A's and B's, and R14 those of A, B, A1 and B1 in that order. R13 was cut
off when the machine was shut down during A1's and B1's sign-off, and
its logs were lost with the build folder; R14 repeated it. The area of
R14 is sign-off's cell area.
