.. ------------------------------------------------------------------
.. revb_trial_b0.rst : trial of revision B's pin move
.. ------------------------------------------------------------------

=========================================
B0: Trial of Revision B's Pin Move
=========================================

What ran
========

A scratch script, not committed, took the routed database of R4 (commit
b227f08) through the main step of revision B and stopped at global
routing. It read the slow corner alone and the SDC with revision B's
budgets (5.6 ns for the samples, 6.1 ns for the event bus), then did the
following.

1. It removed the buffer and inverter chains with one load per net
   between the FIFO output registers and the output port buffers, 169
   cells. One chain with an odd count of inverters (``evt_data[57]``) was
   kept.
2. It placed the 66 event pins, in the same order, on the west edge from
   735 um to 555 um above the die's bottom edge, level with the FIFO
   output registers (their centroid is at 894 um, 645 um).
3. It moved 62 port buffers beside their pins, legalized, routed
   globally and ran ``repair_design`` and ``repair_timing`` on parasitics
   estimated from the global route.

Figures
=======

The following table gives the figures of the trial, which come from the
router's own timing at ss with global-route parasitics.

===========================================  =================
Figure                                       Trial
===========================================  =================
``evt_ready`` to FIFO output register         +0.12 ns
Worst event output (``evt_data[23]``)        +0.18 ns
Worst sample input                           +3.46 ns
Worst setup, whole design                    +0.12 ns
Cells added, removed, resized                72, 169, 39
Logic cells moved (fill cells aside)         364
Flip-flops, latches, clock gates touched     0
===========================================  =================

Result
======

The pin move fits revision B's limits of 1,000 cells added or resized
and 2,000 moved, and the event paths meet revision B's budgets at this
stage with about 0.1 ns to spare. The trial did not route in detail,
did not check hold at ff, did not remove and reinsert fill cells (1,768
of them were shifted by legalization), and was not signed off. Revision
B's sign-off configuration, its frozen table and its ECO script are not
written.
