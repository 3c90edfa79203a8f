.. ------------------------------------------------------------------
.. revc_c1.rst : run C1, revision C's outline trial
.. ------------------------------------------------------------------

====================================
Run C1: Revision C's Outline Trial
====================================

1 Run
=====

Revision C's outline is fixed only after a trial through clock-tree
synthesis and global route shows global-route overflow stated and not
growing, ``clk`` insertion at ss of 3.3 ns or less from the project's
clock script, skew within 0.6 ns and the port registers within 0.5 ns
of their mean (specification, section 14.4). Review finding 56 had
estimated about 4 ns for a tree that counted its reach from a root in
the middle of the channel.

The trial synthesized metal revision 1's patched RTL at 11.111 ns with
revision C's constraints (23,711 cells, 308,963 um2 of cells) and laid
it out in the floorplan of the specification, section 14, through global route at 8 threads
(``make revc-grt``). The clock figures are from ``make
revc-trial-clock``, the own clock script at ss on the placement
estimate of the database after the tree (``4_cts.odb``). The spare plan
of the trial had 17 clusters and no single buffers, so the trial's
placement differs from the level's in the spares alone.

The outline, the memory order and orientation, the pins and the FIFO
region were the same in all three arrangements, and the clock structure
changed. The placement after global placement is the same in all three
(``doc/layout_revc_trial.png``): the logic fills the middle of the
channel, the FIFO region west of the clock gap holds the event FIFO, and
the edge strips hold only the registers beside memory pins.

.. image:: ../doc/layout_revc_trial.png
   :width: 600

2 Arrangements
==============

Arrangement 1 was the plan's: the fans of the trunk beside the ``clk``
pin on the north edge, a chain of ``clkbuf_16`` repeaters every 1,300 um
to each tap group of about 250 registers, as in revision A. It missed
3.5 ns:

.. code-block:: text

   clock clk      ss_100C_1v60  sinks  6447  insertion 3.536 ns (limit 3.50)  skew 0.362 ns (limit 0.60)  FAIL
       port registers   85  late 3.256 to 3.483 ns, mean 3.447, farthest 0.189 ns from the clock's mean

The branches' arrivals (``flow/clock_branches.tcl``) showed every chain
running down the clock gap on its own, and each stage at 0.3 to 0.55 ns
at ss. The ``clkbuf_16`` at the root takes 0.29 ns with a light load, so
a long span costs little more than a short one. The west group, with
360 sinks and four memory pins, needed four levels of tree. The balance
then padded every other branch up to the latest.

Arrangement 2 moved the root to the mouth of the clock gap on the
channel, so that one wire runs down the gap, lengthened the span to
2,000 um and cut the tap groups to about 150 registers. Insertion fell
to 3.498 ns. One branch without pads still ended at 3.465 ns: its group,
centred in the channel beside the previous-turn banks, held their
``clk0`` pins, which stand at the banks' outer corners about 630 um away,
so its tree ran to both edge strips.

Arrangement 3 gives each memory clock pin more than 300 um from the
centre of its group a chain of its own that ends at the pin. Fourteen of
the twenty memory clock pins took one, and insertion fell to 3.406 ns.

A fourth arrangement, arrangement 3 with the balance's tolerance raised
from 0.04 to 0.15 ns so that fewer branches would be padded, came to
3.582 ns with 0.476 ns of skew: a larger tolerance also lets a pad
overshoot the latest branch by more. It was not used.

After the level was routed (run C2), its branch report at ss showed
the latest unpadded branches to be those of clock gates, whose registers
hang one gate and two or three tree levels below the trunk. A fifth
arrangement, arrangement 3 with a gate copied for every 200 um of its
registers in place of every 400 um, so that each copy's tree would be
shallower, came to 3.467 ns with 0.498 ns of skew at the trial's stage.
It was not used either.

3 Results
=========

The following table gives the three arrangements compared. Overflow is the global
router's, first on its first routes and then at the end. Setup is the
worst slack after the tree on the placement estimate. Utilization is the
floorplan check's, synthesized cells, taps and macros over the core.

============================  ==================  ==================  ==================
Figure                        1                   2                   3
============================  ==================  ==================  ==================
Root                          beside the pin      gap mouth           gap mouth
Repeater span (um)            1,300               2,000               2,000
Registers per tap group       250                 150                 150
Memory pins on own chains     none                none                14
Branches, repeaters           32, 81              45, 90              59, 124
``clk`` insertion, ss (ns)    3.536               3.498               3.406
Skew, ss (ns)                 0.362               0.302               0.287
Port registers to mean (ns)   0.189               0.148               0.158
First routes' overflow        4,444 on 3,434      3,598 on 2,759      3,249 on 2,503
(tracks on gcell edges)
Final overflow                0                   0                   0
Setup after the tree (ns)     +0.13               +0.09               +0.27
Utilization                   54.7%               54.7%               54.7%
============================  ==================  ==================  ==================

Arrangement 3 is the level's. It meets the 3.5 ns limit and stops short
of the 3.3 ns goal. Every path from the pin passes the port, a fan at the
root, two or three trunk repeaters and two or three levels of tree, and
the balance pads the branches near the root to the latest one, so the
tree keeps revision A's depth over a reach of about 2.5 mm from the root.
The far sinks of the rectangle lie about as far from the root as those
of the L lie from its pin. No arrangement of the floorplan itself (gap
widths, memory order, the pin's gap or the aspect) was tried, since the
branch figures placed the time in the stages of the tree and not in the
distance to the far corners.

4 Not checked
=============

The trial's figures rest on the placement estimate and the memory's
typical-only view. The level's own clock figures after routing, on
extracted parasitics at every corner, are in run C2.
