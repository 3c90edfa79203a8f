.. ------------------------------------------------------------------
.. revd_d1.rst : run D1, revision D's clock trial
.. ------------------------------------------------------------------

====================================
Run D1: Revision D's Clock Trial
====================================

1 Run
=====

Revision D gates port 0 of the six row-buffer and two noise-state
memories and ties their port-1 clocks low (specification, section 15).
Before detailed routing, a trial through clock-tree synthesis and global
route must give a ``clk`` insertion at ss of 3.43 ns or less, skew within
0.6 ns at ss and ff, the port registers within 0.5 ns of their mean, no
gated memory clock pin later than the earliest register that drives its
input pins, and positive hold at ff on those pins (review findings 60
and 61).

The trial synthesized revision D's patched RTL at 11.111 ns (23,701
cells) and laid it out in revision C's floorplan, outline, pins and
spare plan, through global route and its repair at 8 threads (``make
revd-grt``). The figures are from ``make revd-trial-clock``: the own
clock script at ss and ff, and ``flow/memory_clocks.tcl`` at ss and ff,
both on the placement estimate of ``5_1_grt.odb``, the database after
global route and its repair. Placement was the same in every attempt,
and the clock structure changed.

2 Attempts
==========

In attempt 1 the trunk drew each memory's gate beside its ``clk0`` pin,
moved the registers behind the memory's input pins (43 for the first
memory of a shared address, 32 for the others) below a matching
``sdlclkp_4`` with its enable tied high, and hung both gates from the
end of one chain. The trunk copied the matching gate for every further
400 um of its registers, as it copies the units' gates. Insertion was
3.240 ns, but skew at ss was 0.619 ns:

.. code-block:: text

   clock clk      ss_100C_1v60  sinks  6439  insertion 3.240 ns (limit 3.50)  skew 0.619 ns (limit 0.60)  FAIL
       late arrivals 2.621 to 3.240 ns, mean 3.174; early 2.372 to 2.931 ns
       memory pins      12  late 2.621 to 3.240 ns

The earliest sinks were the gated memory pins, one gate below the chain
end, while their registers came one gate and one tree level below it.
Copies of the matching gate with ten registers or fewer got no tree, so
their registers came about 0.3 ns before the others of the same memory.

Attempt 2 put delay cells between each gate and its pin, and a weaker
gate, as far as the pin stayed 0.03 ns ahead of its earliest input
register. No delay cell fitted: driving the memory's clock pin, the
shortest one added more than the 0.03 to 0.26 ns of room, and the
weaker gate moved the pins by less than 0.01 ns. Skew stayed at
0.621 ns.

Attempt 3 left the matching gates uncopied, so that each memory's
registers would share one tree. Each such tree spans the row's shared
address registers, up to 2 mm apart, and the balance padded every
branch up to the latest one: insertion 4.880 ns and skew 2.333 ns at ss.
It was not used.

Attempt 4 is attempt 1 with the delay cells ahead of the gate, where
each drives the gate's clock pin alone (``flow/memory_pads.tcl``). Three
memories took one cell of about 0.25 ns, and six took the weaker gate
``sdlclkp_1``. The earliest sink rose from 2.621 to 2.807 ns:

.. code-block:: text

   clock clk      ss_100C_1v60  sinks  6439  insertion 3.240 ns (limit 3.50)  skew 0.433 ns (limit 0.60)  pass
       port registers   73  late 3.097 to 3.229 ns, mean 3.218, farthest 0.077 ns from the clock's mean
   clock clk      ff_n40C_1v95  sinks  6439  insertion 1.274 ns (limit 3.50)  skew 0.219 ns (limit 0.60)  pass

3 Results
=========

The following table gives the four attempts. The memory pin column is
the latest of the eight gated pins less the earliest register that
drives its input pins, on early arrivals, so a negative value means
that no pin trails its registers. Overflow is the global router's, on
its first routes and at the end.

===============================  ============  ============  ============  ============
Figure                           1             2             3             4
===============================  ============  ============  ============  ============
Matching gate copies             by reach      by reach      none          by reach
Delay cells, weaker gates        none          after gate    after gate    ahead of gate
``clk`` insertion, ss (ns)       3.240         3.240         4.880         3.240
Skew, ss (ns)                    0.619         0.621         2.333         0.433
``clk`` insertion, ff (ns)       1.274         1.274         1.892         1.274
Skew, ff (ns)                    0.271         0.257         0.948         0.219
Port registers to mean, ss (ns)  0.077         0.077         not read      0.077
Gated pin less register, ss      -0.028        -0.028        not read      -0.028
Hold at ff, memory inputs (ns)   +0.201        not read      not read      +0.201
First routes' overflow           6,279 on      6,291 on      6,360 on      6,168 on
(tracks on gcell edges)          3,866         3,907         3,964         3,767
Final overflow                   0             0             0             0
===============================  ============  ============  ============  ============

At the end every attempt left 4 or 5 gcell edges over the router's
adjusted capacity, each with free tracks, and no edge short of tracks.

Attempt 4 is the level's. Its memory clock report gives, for each gated
memory, the pin's arrival and the range of its input registers. At ss
the pins arrive 0.028 to 0.088 ns before their earliest registers on
early arrivals, and at ff 0.013 to 0.052 ns before. The worst hold at ff
on a memory input pin is +0.201 ns, on ``u_prev_odd``'s port 0, which
is not gated; on the gated memories it is +0.273 ns or more. The
following lines are from the report at ff.

.. code-block:: text

   memory             pin   clock      pin ns  reg min  reg max   trails  regs   hold ns
   u_noise0.u_macro   clk0  gated       1.082    1.007    1.187   -0.028    43     0.345
   u_row1.u_macro     clk0  gated       1.078    0.988    1.198   -0.013    43     0.400
   u_row5.u_macro     clk0  gated       1.054    0.971    1.161   -0.017    42     0.273
   u_prev_odd.u_macro clk0  tree        1.247    1.105    1.266    0.023    24     0.201
   memory input pins by driver: repair 415, logic 6, tie 128, register 21
   memory input pins on held nets: 570, on free nets: 0

The trial's insertion at ss, 3.240 ns, is 0.166 ns below revision C's
trial (3.406 ns): the eight port-1 pins no longer load the tree, and the
eight gated pins hang from chains of their own.

4 Not checked
=============

The trial's figures rest on the placement estimate and the memory's
typical-only view. The routed level's figures on extracted parasitics
at every corner are in run D2. The 415 memory input pins driven by
cells of placement's repair are noted there.
