.. ------------------------------------------------------------------
.. revb_trial_b0.rst : trials of revision B's pin move
.. ------------------------------------------------------------------

==========================================
B0 and B1: Trials of Revision B's Pin Move
==========================================

What ran
========

Scratch scripts, not committed, took the routed database of R4 (commit
b227f08) through the main step of revision B. They read the slow corner
alone and the SDC with revision B's budgets (5.6 ns for the samples,
6.1 ns for the event bus), then did the following.

1. They removed the buffer and inverter chains with one load per net
   between the FIFO output registers and the output port buffers, 169
   cells. One chain with an odd count of inverters (``evt_data[57]``) was
   kept.
2. They placed the 66 event pins, in the same order, on the west edge
   from 735 um to 555 um above the die's bottom edge, level with the FIFO
   output registers (their centroid is at 894 um, 645 um).
3. They moved 62 port buffers beside their pins and legalized.

B0 then routed globally and ran ``repair_design`` and ``repair_timing``
on parasitics estimated from the global route, and stopped there. B1
removed the fill cells first, rerouted the touched nets in two
incremental global routes around ``repair_design``, routed them in
detail and placed fill again. ``repair_timing`` was left out of B1,
because in earlier attempts on this database it resized 2,153 and 4,636
cells, far beyond the ECO's limit. B1's timing comes from the router's
static timing on parasitics extracted with the kit's maximum and minimum
rules, which gave R4's database the same port slacks as sign-off's
parasitics.

Figures
=======

The following table gives the figures of both trials.

===========================================  ==============  ==============
Figure                                       B0, global      B1, detailed
                                             route           route
===========================================  ==============  ==============
``evt_ready`` to FIFO output register, ss    +0.12 ns        +0.12 ns
Worst event output, ss                       +0.18 ns        +1.57 ns
Worst sample input, ss                       +3.46 ns        +3.39 ns
Worst hold, ff                               not run         +0.12 ns
Detailed-route violations                    not run         0
Logic cells added, removed, resized          72, 169, 39     38, 169, 24
Logic cells moved                            364             72
Flip-flops, latches, clock gates touched     0               0
===========================================  ==============  ==============

Result
======

The pin move fits revision B's limits of 1,000 cells added or resized
and 2,000 moved, with no flop added or removed, and after detailed
routing the event paths meet revision B's budgets with 0.12 ns to spare
at ss. Hold was checked at ff with revision B's SDC only. The trials
did not run the sign-off command, and revision B's sign-off
configuration, its frozen table and its ECO script are not written.
