.. ------------------------------------------------------------------
.. signoff_r19.rst : run R19, release 1.8, eight levels with the mend
.. ------------------------------------------------------------------

==================================================
Run R19: Release 1.8, Eight Levels with the Mend
==================================================

1 Run
=====

Run R19 was ``make -j2 -O -k signoff SIGNOFF_FLAGS=--release`` on a
clone of commit 3e9db99, the release 1.8 build. The clone was made of
commit ab5959c with an empty build folder, which built every level from
its own inputs, and was brought to 3e9db99, which changes only
``runs/signoff.csv``; no stage was built again. The sign-off started at
09:35:32 and ended at 11:48:36 (133 minutes), with exit status 2: ``-k``
let every level run, A1 and B1 failed as expected, and revision D's
memory clock report failed on its listed miss (sections 2 and 3). The
lanes were those of R18 (cores 0 to 6 and 7 to 13, lane B 900 s
later), and the used memory over the machine, sampled every 30 s,
peaked at 31.7 GB.

Two starts came before it on the same clone and are not counted. The
first gave ``--release --record`` together, which sign-off refuses
("CI and releases compare figures with the record; write it in a run
of your own"), and was stopped. The second ran A's whole sign-off,
which failed only on ``record``: ``excepted_endpoints`` 2704 against
2712 recorded, the four synchronizer flip-flops' reset pins being tied.
It was stopped, and sign-off's exceptions check ran with ``--record``
on each level's database (``--only exceptions``), which lowered each
level's recorded excepted endpoints by 8 and left every other figure
as it was; commit 3e9db99 holds the file.

The DEFs have the following MD5 sums. The project's build of the same
content gave the same eight. Release 1.7's commit e19832b was built in a
scratch folder for comparison: its DEFs of A, D, the grade and C equal
R18's, and its ``6_1_fill.odb`` of those four equals this build's
``6_1_fill_unmended.odb`` by MD5, so the mend starts from release 1.7's
databases bit for bit. Against that build's DEFs, every level has the
same components, cells and places. A, A1, C, D, the grade and revision
B at 100 MHz differ in the two nets that the mend routed anew. B and B1
differ in 59 nets: those two and 57 that revision B's ECO routes (54
between ``net13231`` and ``net13294``, and ``net3989``, ``net4003`` and
``net9461``), which its router drew again on the mended start.

===============  ====================================
Level            DEF MD5
===============  ====================================
A                ``5cf961e801d5551310632838d55c36a0``
B                ``7ba4d1515b4f68dfd3404eea9de7e6f9``
A1               ``577025e4cde7082cc6e76a5ae0b448d5``
B1               ``64d68c904a6ad1b67a5062abb1f82d7b``
100 MHz          ``93d2bd2c47841b91f31463c7ceccae7f``
B at 100 MHz     ``e9277c7c8bf19a1bad73ecced3403980``
C                ``c9d90b0cd0541b70848f510a3583812c``
D                ``bf6c05489a5c917feca71e2f24b2b6a0``
===============  ====================================

The mend's step moved the four ``RESET_B`` pins of each base layout to
the nearest spare tie cell's HI net, routed the two changed nets anew
and left 0 route and 0 antenna violations and no cell changed.

===========  ====================  ====================  =====================
Layout       Reset net left        Tie net               Distance of the pins
===========  ====================  ====================  =====================
A            ``_19576_``           ``spare_c17_hi``      213.0 to 222.7 um
Grade        ``net4127``           ``spare_c22_hi``      118.8 to 138.1 um
C            ``net9689``           ``spare_c01_hi``      361.9 to 370.0 um
D            ``_19440_``           ``spare_c16_hi``      131.1 to 149.5 um
===========  ====================  ====================  =====================

Distances are between cell centres, in x plus y.

2 Verdicts
==========

The following table gives the verdicts. Hold includes the removal of
resets.

=============  ==============================  ==============  ==============
Level          Verdict                         Setup, ss (ns)  Hold, ff (ns)
=============  ==============================  ==============  ==============
A              ``SIGNOFF PASS``, 30 passed     +0.78043        +0.106159
B              ``SIGNOFF PASS``, 31 passed     +0.754301       +0.106159
A1             ``SIGNOFF FAIL``, 30 passed;    +0.606381       +0.106159
               failed: electrical
B1             ``SIGNOFF FAIL``, 30 passed;    +0.607614       +0.106159
               failed: electrical
100 MHz        ``SIGNOFF PASS``, 31 passed     +0.171442       +0.089848
B at 100 MHz   ``SIGNOFF PASS``, 31 passed     +0.164519       +0.089843
C              ``SIGNOFF PASS``, 30 passed     +0.432498       +0.124551
D              ``SIGNOFF PASS``, 30 passed     +0.341077       +0.106347
=============  ==============================  ==============  ==============

Every level passed its ``lock`` check against the locked files, the
bench with the locked bench's new ``rst_reg`` run, the gate-level bench,
``equiv`` against the mended RTL synthesized with the level's settings
and ``rtl`` against the mended RTL, and every ``record`` check found
the figures within their bounds. The mutants are those of release 1.7,
27 of 30 and 18 of 20 caught with the same five survivors. A1 and B1
fail only on the slew item of the occupancy tap (0.8101 and 0.8142 ns
against 0.75 ns), which is open in ``signoff/pending`` and which
``--release`` does not allow. The worst hold at ff of A, B, A1 and B1
is the removal at ``u_reg_bridge.req_level``, +0.106 ns, on the reset
net that the mend routed anew; it was above their data hold of +0.120
to +0.122 ns before. The excerpt below is from the run's log.

.. code-block:: text

   SIGNOFF PASS defect_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL defect_detector_a1 (not signed off): 30 passed; failed: electrical; ...
   SIGNOFF FAIL defect_detector_b1 (not signed off): 30 passed; failed: electrical; ...
   SIGNOFF PASS defect_detector_100mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revb_100mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS defect_detector_revd: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Own checks
============

Every own check passed on A, B, A1, B1, the grade, revision B at
100 MHz and revision C: scan shift through all chains, reset from
unknown on the routed netlist, clock figures at three corners, the
floorplan or ECO checks, the spare checks and, on the metal revisions,
the logic difference against the mended metal revision 1 netlist. On
revision D every own check passed but the memory clock report, which
failed on ``u_row3``'s pin alone: it trails its earliest input register
by 0.017 ns at ss and 0.023 ns at ff (0.018 and 0.022 ns in R18), with
hold at its inputs +1.067 ns at ss and +0.341 ns at ff. The miss has
its row in ``signoff/pending``.

4 Function of the mend
======================

The bench's ``rst_reg`` run of the locked bench failed on the RTL before
the mend, in a sign-off run with ``--only lock,design,bench`` on revision
A's design file: "first access after reg_rst_n: BRIDGE read
0x00000001, expected 0x00000000". It passed on each mended copy, and in
R19 on every level's RTL and routed netlist.

5 Found on the way
==================

- In the project's build, metal revision B1's own checks passed revision
  B's SDC to the clock report as ``FLOW_SDC``, which is a setting of
  revision A's stage keys, so they started to build revision A again
  with revision B's constraints, beside A1's own checks that built it
  with its own. The clock report now takes ``CLOCK_SDC``; revision A's
  folder was removed and built again, and R19's lanes built nothing.
  Release 1.7's rules had the same fault; whether it acted in R18 was
  not checked, as R18's build folder is gone.
- The mend's step, routed without the timing views, left one pin of each
  changed net open on revision A ("more nets than tracks"); with the
  libraries and SDC read it left none.

6 Not run
=========

The views were written and checked in the project's build, not in
R19's clone; their DEFs are the same by MD5.
