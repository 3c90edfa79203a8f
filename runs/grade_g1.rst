.. ------------------------------------------------------------------
.. grade_g1.rst : runs G0 and G1, the grade at 10 ns
.. ------------------------------------------------------------------

==========================================
Runs G0 and G1: The Grade at 10 ns
==========================================

1 Runs
======

The 100 MHz grade keeps revision A's RTL, outline, pins, scan chains and
latencies, and closes ``clk`` at 10.0 ns (specification, section 12).
Two trials placed a netlist on revision A's floorplan with the grade's
constraints (``constraints/100mhz/``) and flow settings
(``flow/config_100mhz.mk``), through global route, at 8 threads. Each
stage was read by unit with ``flow/group_paths.tcl`` (``make
grade-paths``) at ss_100C_1v60, with the scan flops in place, 5% derates
and 0.33 ns of setup uncertainty: on the placement estimate with ideal
clocks after global placement, and on global routes with the built tree
after the tree and its repair.

* G0 placed revision A's own netlist, synthesized at 11.111 ns (23,690
  cells with the memories), in a scratch work folder.
* G1 placed the grade's netlist, synthesized against the 10 ns
  constraints (24,636 cells with the memories), and went on to GDS with
  ``make grade-final``. Its sign-off is run G2.

2 Trial at 10 ns
================

The following table gives the worst setup slack of each unit at ss. A
unit's group holds the paths that end on its registers. The packer has
no registers of its own, and its paths end in the FIFO.

==================  ==========  ==========  ==========  ==========  ==========  ==========
Unit                R10 routed  G0 global   G0 global   G1 global   G1 global   G1 routed
                    (11.111     placement   route (ns)  placement   route (ns)  (ns)
                    ns)         (ns)                    (ns)
==================  ==========  ==========  ==========  ==========  ==========  ==========
sample_in           +2.697      +1.492      +1.505      +1.900      +1.898      +1.994
resampler           +0.913      -0.657      +0.484      +0.358      +0.330      +0.541
row_window          +1.579      +0.233      +1.086      +0.288      +1.098      +1.135
kernel_pit          +0.815      +0.080      +0.435      +0.243      +0.553      +0.588
kernel_bump         +0.940      -0.016      +0.439      +0.338      +0.437      +0.557
noise_estimator     +0.780      +0.160      +0.428      +0.608      +0.295      +0.458
threshold           +1.136      +0.278      +0.589      +0.369      +0.617      +0.680
event_fifo          +1.676      -0.047      +0.412      -0.517      +0.376      +0.266
config_regs         +1.958      -1.955      +1.171      +1.154      +1.763      +1.940
reg_bridge          +1.995      -6.903      +0.877      -0.208      +1.047      +1.438
memories (inputs)   +4.876      +4.679      +4.681      +4.181      +5.575      +5.639
outputs             +1.924      +0.585      +0.810      +0.537      +0.966      +1.080
memory reads        +2.554      -           -           -           -           +2.064
==================  ==========  ==========  ==========  ==========  ==========  ==========

The routed columns are timed on parasitics extracted as sign-off
extracts them at maximum RC (``rc_ss_100C_1v60.spef``, given as
``GRADE_PARASITICS``). For R10 the
script gives the +0.780 ns of its sign-off on the noise estimator. For
G1 it gives +0.266 ns on the event FIFO, where sign-off gives +0.303 ns
on the same path (section 3).

Before repair the worst misses of G0 are drive-1 gates of the area
mapping on long wires. On the register bridge's read multiplexer
(-6.90 ns on ``u_reg_bridge.rdata_hold[18]``) an ``a22oi_1`` drives
105 fF with a slew of 3.4 ns. The configuration registers (-1.96 ns),
the resampler's bank addresses (-0.66 ns) and the event FIFO (-0.05 ns)
miss too. The grade's synthesis at 10 ns maps the same logic for speed,
and after global placement only the ``evt_ready`` fanout into the FIFO
output register (-0.52 ns on ``u_event_fifo.evt_data[8]``) and one
bridge path miss. In both trials the repair after the clock tree, with
the SDC read again against the built tree, closed every unit, with
+0.295 ns or more at global route.

The groups that the records of revision A pointed to came out as
follows at 10 ns in G1:

* the noise estimator's group paths, +0.780 ns at 11.111 ns in R10, are
  +0.458 ns after routing, not the -0.33 ns that a plain loss of 1.111
  ns would give, since synthesis and repair build them faster;
* the kernels' partial-product chains are +0.588 ns (pit) and +0.557 ns
  (bump);
* the enable scan flops stay in the worst paths: the noise estimator's
  worst path starts at a ``sedfxtp_1`` (1.013 ns clock to output) and
  ends at a ``sedfxtp_4`` (0.883 ns setup), about 1.9 ns of its 9.67 ns.

No unit needed the fixes that were prepared for it (adder mapping,
plain scan flops behind clock gates, detector placement, capture
registers beside the macro pins, useful skew), and no RTL change was
needed. G0 shows that the repair would also close revision A's own
netlist at 10 ns (+0.41 ns at global route). The grade keeps its own
synthesis at 10 ns, for which the repair after the tree resized 2,503
fewer cells than in G0 (8,035 against 10,538) and inserted 245 fewer
buffers (1,200 against 1,445).

3 Layout and sign-off
=====================

G1 went to GDS in about 6 minutes. The global router ended with 27
tracks over its adjusted capacity on 24 edges, all with free tracks
(G0: 17 on 17 edges), and detailed routing had no violation. The flow's final report gave
+0.26 ns. The same DEF (MD5 ``c59ee03a4a0cef8f663f9c851cc0cbcb``) was
built three times: by the first run, in a second work folder after the
floorplan check's area setting was added to the grade's flow settings,
and by ``make grade-final`` after the constraints' comments were
edited, which started a new synthesis.

The first own checks on G1 failed one item of the floorplan check:

.. code-block:: text

   FAIL  placed cell area 1.40 times CELL_AREA_UM2 (308781), within 0.95 1.40

The check holds the placed cell area to the synthesized area that
sizes the outline, so that a setting left behind by a new synthesis
shows. The grade had inherited revision A's 308,781 um2 while its own
synthesis at 10 ns gives 311,709 um2. The grade's flow settings now
give that figure after the outline is computed from revision A's, so
the outline stays revision A's and the check compares with the grade's
own synthesis (1.39 times). Every other own check passed.

The first whole sign-off of G1 (before the configuration had its frozen
table) passed 29 checks and failed only ``record``, since
``runs/signoff.csv`` had no rows for the grade yet. Its figures equal
run G2's (``runs/grade_g2.rst``), which is the sign-off with
``--record``. The worst setup path at ss is ``evt_ready`` to the FIFO
output register:

.. code-block:: text

   Startpoint: evt_ready (input port clocked by clk)
   Endpoint: u_event_fifo.evt_data[49]$_DFFE_PP0P_
                     3.2149 ^ u_threshold.tag9[9]$_DFFE_PP_/CLK   (reference pin)
               5.0000    8.2149 v input external delay
               ...      11.6448 v u_event_fifo.evt_data[49]$_DFFE_PP0P_/D (sdfrtp_1)
              12.9094 ^ u_event_fifo.evt_data[49]$_DFFE_PP0P_/CLK
              -0.3300   clock uncertainty
              -0.6315   library setup time
                        0.3030   slack (MET)

The path takes 3.43 ns from the port through the ``evt_ready`` buffer
tree, the read select and the output multiplexer, the register's setup
0.63 ns, and its clock arrives 0.31 ns before the reference, 4.37 ns in
all against 4.67 ns. With revision B's 6.1 ns budget the same path would
have -0.797 ns. The review of the grade's plan had estimated -0.47 ns
from revision A's layout (finding 47). The grade is therefore not closed
at revision B's budgets (integration notes, section 11.3).

4 Before and after
==================

The following table compares the grade with revision A's release
figures.

=============================  ==================  ==================
Figure                         R10 (A, 11.111 ns)  G1/G2 (10.0 ns)
=============================  ==================  ==================
Setup, worst, ss (sign-off)    +0.780 ns           +0.303 ns
Worst setup path               noise estimator     ``evt_ready`` to
                                                   ``evt_data[49]``
Hold, worst, ff (sign-off)     +0.122 ns           +0.114 ns
Synthesized cells              23,680              24,626
Cell area, routed              431,784 um2         433,164 um2
Global route overflow          27 (runs table)     27 on 24 edges
clk insertion, skew, ss        3.399, 0.507 ns     3.334, 0.475 ns
Power, workload, tt            158.6 mW            176.7 mW
Pixel rate                     90.001 Mpixel/s     100 Mpixel/s
=============================  ==================  ==================

Not run here: any layout attempt beyond the stock repair, since none was
needed, and revision B at 10 ns, which is not part of the grade.
