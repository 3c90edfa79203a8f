.. ------------------------------------------------------------------
.. spec.rst : defect detector partition specification
.. ------------------------------------------------------------------

=====================================================
Spiral-Scan Surface-Defect Detector: Specification
=====================================================

1 Overview
==========

The partition ``defect_detector`` turns the spiral sample stream of one
confocal inspection head into defect records. Samples enter at the notch
corner of an L-shaped block. A resampler builds one grid row of uniform
pitch per turn of the spiral, two symmetric kernels (pit and bump) slide
over a window of five grid rows, a noise estimator keeps a local mean
absolute deviation for every column, and every response above a programmed
multiple of the local noise becomes a 64-bit record. Records leave through
a 16-entry FIFO on a valid/ready event bus.

The datapath and its configuration run on ``clk`` at 90 MHz (11.111 ns).
The register port runs on ``reg_clk`` at 25 MHz, asynchronous to ``clk``.
The partition is built in the sky130hd cell library with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` memories. Setup is timed at
ss_100C_1v60, hold at ss_100C_1v60 and ff_n40C_1v95, and power at
tt_025C_1v80.

The following table gives the main figures.

=============================  =========================================
Item                           Value
=============================  =========================================
Throughput                     one sample in and one pixel out per cycle
Pixel rate                     90 Mpixel/s at 90 MHz (``pixel_msps``)
Samples per turn               up to 2,048 (programmed, ``TURN_SAMPLES``)
Grid columns                   16 to 2,048 (``GRID_COLS``)
Window                         5 rows by ``KCOLS`` columns
Record latency                 14 cycles with an empty FIFO, 24 at most
Event FIFO                     16 records of 64 bits
Cells                          about 24,000 at ``KCOLS`` = 7, 48,000 at most
Memories                       ten 512 x 32, two ports
=============================  =========================================

The size was first estimated at about 36,000 cells, with the kernel width
``KCOLS`` to be set between 3 and 7 after a trial synthesis. That synthesis
(run S1) gave 17,496, 20,655 and 24,025 cells at 3, 5 and 7, so no allowed
width reaches the estimate. ``KCOLS`` is 7, the widest window, and the
planned size is about 24,000 cells with every unit at full function. The
netlist is not padded to reach the first estimate, and the synthesized
count is now 23,680 cells after later RTL changes.

This specification covers releases 1.0 and 1.1, metal revision 1
(release 1.2), the speed grade at 100 MHz (release 1.4) and revision B
at 100 MHz (release 1.5). Section 11 gives metal revision 1, section 12
the speed grade and section 13 revision B at 100 MHz, and the other
sections name them where they differ.

2 Signal processing
===================

2.1 Sample stream and turns
---------------------------

A sample is accepted in each cycle in which ``smp_valid`` is high and the
clk domain is processing (section 5.1). ``smp_sot`` marks the first sample
of a turn and ``smp_sof`` the first sample of a field. A sample with
``smp_sof`` high also starts a turn, whatever ``smp_sot`` is.

Within a field, turns are numbered t = 0, 1, ... and the samples of a turn
j = 0, 1, ... . N is the programmed number of samples per turn
(``TURN_SAMPLES``). The following rules apply to each accepted sample.

* Samples with j >= N are ignored, and ``STATUS.long_turn`` is set.
* Turns with t >= ``FIELD_TURNS`` are ignored up to the next start of
  field, and ``STATUS.field_overrun`` is set once, by the first sample of
  turn ``FIELD_TURNS``. That sample still ends the last turn, and no
  sample of an ignored turn sets ``long_turn``.
* A turn that ends with fewer than N samples is short. Its row is cut as
  described in section 2.3.
* Samples before the first start of field after reset are ignored.

The spiral is continuous, so index N of a turn is sample 0 of the next
turn. For the previous turn, index N is therefore the current turn's
sample 0, which is kept in a register. For the current turn, index N is the
first sample of the next turn, except on the last turn of a field
(t = ``FIELD_TURNS`` - 1), where sample N-1 stands in for index N so that
the field finishes from its own samples. A start-of-field sample never
serves as index N, so a field that ends before its last programmed turn
ends its last row short.

2.2 Resampler
-------------

Grid row r of a field is formed during turn t = r + 1, from that turn (the
current turn, C) and turn r (the previous turn, P). Turn 0 forms no row.
Each row holds ``GRID_COLS`` pixels at most.

Two accumulators run along the row. The arc position u has 12 integer and
16 fraction bits. It is loaded with ``ARC_START`` at the start of the row
and advances by ``ARC_STEP`` (4.16) after each pixel. The radial weight w
has 16 fraction bits. It is loaded with ``RAD_START`` at the start of the
row and advances after each pixel by ``RAD_STEP``, a signed 0.16 value.
The sum is saturated to the range 0 to 0xFFFF.

A pixel with i = floor(u) needs samples i and i+1 of both turns. It is
issued in the cycle in which current sample i+1 is accepted, so at most
one pixel is issued per sample. The last pixel of the last turn of a field
(i+1 = N) is issued in the cycle after sample N-1 instead. An ``ARC_STEP``
below 1.0 is treated as 1.0, and ``STATUS.step_error`` is set when it is
loaded. The geometry is legal when ``ARC_START`` + (``GRID_COLS`` - 1) x
``ARC_STEP`` is below N.

With f = u[15:8] and g = w[15:8], the pixel is computed exactly as follows.

.. code-block:: text

   A_p = (256 - f) * P[i] + f * P[i+1]          20 bits
   A_c = (256 - f) * C[i] + f * C[i+1]          20 bits
   S   = (256 - g) * A_p + g * A_c              28 bits
   pixel = (S + 32768) >> 16                    12 bits, never above 4095

2.3 Short rows and missing pixels
---------------------------------

Pixels of a row are issued in column order, and a row is complete when
``GRID_COLS`` pixels have been issued. A row ends early, with its remaining
pixels missing, in these cases:

* The current turn ends (a sample with ``smp_sot`` or ``smp_sof``
  arrives) before the next pixel's sample i+1 has been accepted.
* The next pixel needs a previous-turn sample that the previous turn did
  not have, that is i+1 >= P_count where P_count < N is the number of
  samples in the previous turn. Index N of the previous turn is always
  present.

Missing pixels are never evaluated. The count of pixels that a row holds
travels with the row (``row_cols``), and every window that includes a
missing pixel produces no record. A row that ends with fewer than
``GRID_COLS`` pixels sets ``STATUS.short_row``. The missing pixels are
always the end of a row, so one count per row describes them.

2.4 Window and kernels
----------------------

The window holds the five newest grid rows r-4 to r and ``KCOLS`` columns.
With h = (``KCOLS`` - 1) / 2, the window centred on row r-2 and column c is
evaluated when pixel (r, c+h) is issued, if all of these hold:

* r >= 4, so that the centre row is at least 2,
* c >= h,
* c+h is below the pixel count of each of rows r-4 to r-1.

Columns within h of either end of a row therefore produce no record.

Both kernels are symmetric about the centre row and the centre column. Let
a = 0, 1, 2 be the distance from the centre row and b = 0 to h the distance
from the centre column. The pre-add sum S[a][b] is the sum of the distinct
pixels at row offsets +a and -a and column offsets +b and -b (one, two or
four pixels). The response is

.. code-block:: text

   R = sum over a, b of K[a*(h+1) + b] * S[a][b]

with K the signed 8-bit coefficients of the kernel. R fits in 26 bits,
signed, for every ``KCOLS`` from 3 to 7.

2.5 Noise estimator
-------------------

The noise state n is 16 bits per column in 12.4 fixed point. For every
issued pixel p at (r, c), with p1 and p2 the pixels of rows r-1 and r-2 in
column c, the new state is

.. code-block:: text

   if r = 0, or c >= count(r-1), or (r >= 2 and c >= count(r-2)):
       n = NOISE_INIT
   else:
       m2 = 2 * p1            if r = 1
       m2 = p1 + p2           if r >= 2
       d  = 8 * |2 * p - m2|                      16 bits, 12.4
       n  = n_old + ((d - n_old) >>> NOISE_SHIFT) arithmetic shift, floor

n_old is the state that row r-1 left for column c. On row 0 the state is
not read, so neither the memory's power-up contents nor a previous field
reaches a threshold.

2.6 Threshold and records
-------------------------

For the window centred on (r-2, c), n is the state just computed for
column c in row r. With T = ``THR_MULT`` x n (8.4 times 12.4, so eight
fraction bits), each kernel gives at most one record:

* positive polarity if 256 x R > T,
* negative polarity if -256 x R > T.

The magnitude is abs(R), saturated to 2^22 - 1. When both kernels give a
record for one window, the pit record comes first. The following table
gives the record format.

=======  ============================================
Bits     Field
=======  ============================================
63:51    Grid row of the window centre (r - 2)
50:40    Column of the window centre (c)
39       Kernel (0 pit, 1 bump)
38       Polarity (1 positive)
37:16    Magnitude, saturated
15:0     Noise estimate n, 12.4 fixed point
=======  ============================================

2.7 Latency and FIFO admission
------------------------------

Latency is counted from the cycle in which the last sample that a window
needs is at the pins to the first cycle in which its record is on
``evt_data`` with ``evt_valid`` high. The following table gives the stages.

=============================================  ======
Stage                                          Cycles
=============================================  ======
Input register                                 1
Current-sample window and pair select          1
Arc interpolation, both turns                  2
Radial interpolation and rounding              2
Pixel into column window                       1
Symmetric pre-add                              1
Coefficient multiply                           2
Adder tree                                     2
Polarity tests                                 1
Record pack and FIFO write or output register  1
Total                                          14
=============================================  ======

A record written into an empty FIFO goes straight into the output register.
The last pixel of a field is issued one cycle after its sample, so the
windows that hold it have 15 cycles. Each record still held at the end of
the cycle of the offer adds one cycle while ``evt_ready`` is high. The requirement is 24 cycles without
back-pressure, so a record is admitted only while at most nine records are
ahead of it.

The FIFO keeps a stall flag. The flag is set at the end of any cycle with
``evt_valid`` high and ``evt_ready`` low, and cleared at the end of any
cycle in which the FIFO is empty, unless the first condition holds. In each
cycle, ahead is the FIFO occupancy at the start of the cycle (output
register included, and a record leaving in that cycle still counted), plus
one for the bump record if the pit record of the same window was admitted.
A record is admitted when ahead is at most 9 with the flag clear, or at
most 15 with the flag set. Every other record is dropped, counted in
``DROPS`` and flagged in ``STATUS.drop``. The sample stream never stalls.

With the flag set, entries beyond nine absorb back-pressure. A receiver
that stalls now and then therefore keeps the whole FIFO, and a record can
take longer than 24 cycles only when back-pressure came before it.

2.8 Start of field and configuration
------------------------------------

The host writes holding registers and then writes 1 to ``CTRL.commit``,
which sets ``STATUS.commit_pending``. The active copy of every holding
register is loaded at the first start of field accepted after the commit,
and the pending bit is cleared. A commit that reaches the clk domain in the
same cycle as a start of field is accepted takes effect at the next start
of field. Register writes without a commit change no active value.

The start of field travels down the pipeline as a marker ahead of the new
field's first pixel. Each stage switches its active configuration,
counters and window state when the marker reaches it, so the last windows
of the old field finish with the old settings. Grid row 0 of a new field
is formed only during its turn 1, so no old-field pixel is in flight by
then.

3 Memories
==========

All ten memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind the
wrapper ``sram_512x32``. Read data appears after the falling edge of the
memory clock and is captured by a register beside the output pins on the
next rising edge. Address, data and enables come straight from registers,
because the macro view states an input slew limit that no cell meets.

The following table gives the contents and the ports used.

===========================  ===================  ==============================  ==========================================
Instances                    Contents             Word layout                     Ports
===========================  ===================  ==============================  ==========================================
``u_prev_even``,             Previous turn        sample j in bank j mod 2,       port 0 writes each sample once,
``u_prev_odd``                                    word j >> 2, half (j >> 1) & 1  port 1 reads one word of each bank a cycle
                                                  (bits 11:0 and 27:16)
``u_row0`` to ``u_row5``     Four previous rows   one 192-bit word holds four     port 0 only, one read and one write per
                                                  columns of four rows            four columns
``u_noise0``, ``u_noise1``   Noise state          one 64-bit word holds four      port 0 only, one read and one write per
                                                  columns of 16 bits              four columns
===========================  ===================  ==============================  ==========================================

A current sample overwrites the previous-turn sample of the same index only
when no pending or later pair read can address its word. A port 1 read and
a port 0 write never address one word in the same cycle, because the macro
does not define that case. Row-buffer and noise-state words are read ahead
of their group and written back after it, and a read and a write of one
address never fall in one cycle, down to the shortest row of 16 columns.
Port 1 of the eight single-port memories is held idle.

4 Registers
===========

The register map, the port protocol and every case in which requests meet
are given in the interface specification (``doc/interface.rst``). Geometry,
coefficients and thresholds are holding registers that take effect as
described in section 2.8. Metal revision 1 adds the read-only register
``REVISION`` and the sticky bit ``STATUS.fifo_full`` (interface
specification, sections 2 and 5).

5 Clocks, resets and test
=========================

5.1 Clocks and resets
---------------------

The following table gives the clocks.

===========  ==============  ===============  ===============================
Clock        Period (func)   Period (shift)   Domain
===========  ==============  ===============  ===============================
``clk``      11.111 ns       40 ns            datapath, memories, config
``reg_clk``  40 ns           40 ns            register-port side of bridge
===========  ==============  ===============  ===============================

``clk`` may run at any period from its rated one to 40 ns, at any phase
and ratio to ``reg_clk``.

Each domain has its own active-low reset, asserted asynchronously and
released through ``reset_sync`` after two edges of its clock.

With ``rst_n`` low, the sample stream is ignored, the FIFO is emptied,
``evt_valid`` is low, configuration returns to its defaults, and requests
to clk-domain registers are not acknowledged. Such a request completes
after the reset ends. Samples are accepted from the third ``clk`` edge
after ``rst_n`` rises, and processing starts at the first start of field
after that.

With ``reg_rst_n`` low, ``reg_ack`` is low, the register port accepts
nothing, and an access in progress is abandoned. Such an access may or may
not have taken effect. No register has a side effect on read, so a
repeated access is harmless. The clk domain and the datapath run on.

In metal revision 1, ``rst_n`` clears ``STATUS.fifo_full``, and a reset
of the reg_clk domain alone leaves it as it is.

5.2 Register bridge
-------------------

The bridge uses a four-phase level handshake in each direction across the
two clocks, through a two-flop synchronizer each way, so either side can
reset alone and the pair recovers. The two reg_clk-side synchronizers, of the
acknowledge and of the clk domain's run status, have no reset: a reset of
the reg_clk domain alone leaves them showing the clk domain as it is, and
each follows its source, which ``rst_n`` clears, two ``reg_clk`` edges
later. The reg_clk side holds address, write
data and write enable in registers that have no reset and load only when a
new request starts with the synchronized acknowledge low, so they stay
stable through a ``reg_rst_n`` pulse. The clk-side read-data register has
no reset either, holds its value until the handshake completes, and is
captured by the reg_clk side only after the synchronized acknowledge.

5.3 Test
--------

There are two sign-off modes, ``func`` and ``shift``. Full scan uses eight
chains. Chains 0 to 6 hold the clk-domain flops, balanced, and chain 7 the
reg_clk-domain flops, so no chain crosses a clock domain. ``scan_en``
selects shift. ``scan_mode`` bypasses the reset synchronizers and enables
the clock gates. Both are 0 in ``func`` and 1 in ``shift``. Scan flops are
swapped in after the floorplan and stitched by location after global
placement, and no chain ends on a synchronizer's first stage. The spare
scan flip-flops of section 10 stand outside the chains until a
metal-only change uses one. In metal revision 1 the spare flip-flop that
holds ``STATUS.fifo_full`` joins the nearest clk-domain chain, which
grows by one flop (section 11.3).

Clock gates use the ``clock_gate`` wrapper around ``sky130_fd_sc_hd__sdlclkp``.

6 Floorplan
===========

6.1 Outline
-----------

The outline is an L: a rectangle of 1.5:1 with its northeast corner (35%
of the width and 45% of the height) removed for the capture block. The
notch is a hard placement blockage and a routing blockage on every layer.
Utilization counts standard cells, taps and macros over the area of the
L, and starts at 45%. The following table derives the outline from the
synthesized area at ``KCOLS`` = 7.

=====================================  ==============
Item                                   Value
=====================================  ==============
Ten memories, 683.10 x 416.54 um       2.845 mm2
Standard cells after synthesis         0.309 mm2
Core of the L at 45%, taps counted     7.162 mm2
Die (bounding box)                     3,592.60 x 2,401.76 um
Die area (bounding box)                8.629 mm2, 8.63 mm2 at most
Notch                                  1,250.28 x 1,071.68 um
=====================================  ==============

Leaving the macros out of the count would give a core of about 0.7 mm2,
in which the memories alone do not fit.

6.2 Memories and channels
-------------------------

The memories are placed by data flow. The previous-turn banks sit in the
upper band beside the notch corner, where the samples enter, with their
read ports facing south towards the resampler. The six row-buffer and two
noise-state memories stand in two rows of four across the lower band,
port 0 facing a central detector channel that holds the column window,
both kernels and the noise estimator. Macros stand 120 um apart, 40 um
from the core edge, and their top edges lie 0.8 um above a multiple of
the 6.9 um routing period so that the pins beside them route. At a 60 um
spacing, global routing overflowed between ``u_row3`` and ``u_row4``.

6.3 Pins
--------

The following table gives the edge of each interface.

==================  ==============================================  ==========================
Interface           Edge                                            Layer
==================  ==============================================  ==========================
Clock and reset     inner vertical edge of the notch, at corner     met3
Sample stream       both inner edges of the notch, near its corner  met3 (vertical), met2
Event bus           west half of the south edge                     met2
Register port       upper west edge                                 met3
Scan                upper west edge, below the register port        met3
==================  ==============================================  ==========================

The lower third of the west edge is kept free for the event bus of
revision B, which moves there in the same pin order. The layout closes
the sample and event port paths at revision B's budgets (5.6 ns for the
samples, 6.1 ns for the event bus and ``evt_ready``), which are tighter
than revision A's 4.4 ns and 5.0 ns, so that the ECO only moves pins and
rebuffers. Sign-off of revision A holds its own budgets. Pins on the notch's
edges stand back from it by one spacing to wide metal, because the router
takes the notch for an obstruction. The capture block must bridge that gap
at the top level.

7 Power grid
============

Signals use met1 to met4, and met5 carries only the power grid, as the
top level's grid layer. The grid is met1 followpin rails (0.48 um), met4
vertical straps (1.6 um at a 54.28 um pitch, twice the platform's, since
met4 also carries signals) and met5 horizontal straps (1.6 um at a 27.2
um pitch), with the met5 straps as the partition's supply pins. The
memory rings join the grid by met4 to met5 vias where the met5 straps
cross their met4 ring segments. Static drop must stay within 3% per rail,
with each memory counted at 6 mW.

8 Clock tree
============

The tree of ``clk`` is rooted at its pin on the notch corner, about 1 mm
east of the centroid of the L. The memories' clock pins and the port
registers are balanced with the other sinks, and ``reg_clk`` has its own
small tree from the upper west edge. Insertion delay must stay within
3.5 ns and skew within 0.6 ns at every corner, with port registers and
memory clock pins counted. A clkbuf_16 trunk costs about 0.6 ns per mm at
ss, so every clk-domain cluster is kept within about 2.5 mm (Manhattan)
of the clock pin, which puts the insertion delay near 2.7 ns.

As built, the clk trunk runs from the pin over repeater chains
of clkbuf_16 to 21 tap groups of about 250 sinks and to ten branches for
clock-gate groups; the tree builder grows only the trees below the taps.
Each branch is padded with delay cells to the latest one, clock gates
whose registers spread over more than 400 um are copied once per group
of their registers, and ``reg_clk`` is delayed at its root to the mean
arrival of ``clk``, so that the shift-mode crossings hold without
buffers. The event FIFO is placed within 2.5 mm of the clock pin.
The spare flip-flops of section 10 are sinks of these trees. The trunk
forms its tap groups from the design's own sinks and adds each spare
to the nearest group afterwards. The following table gives the figures
of release 1.1 (run R10, with the spares), measured by ``make
flow-clock`` one corner a session on parasitics extracted as sign-off
extracts them.

=========  ===========  ==============  =========  ==============
Clock      Corner       Insertion (ns)  Skew (ns)  Sinks
=========  ===========  ==============  =========  ==============
clk        ss_100C      3.399           0.507      6,460
clk        tt_025C      1.946           0.333      6,460
clk        ff_n40C      1.302           0.220      6,460
reg_clk    ss_100C      3.113           0.017      129
reg_clk    tt_025C      1.760           0.012      129
reg_clk    ff_n40C      1.179           0.009      129
=========  ===========  ==============  =========  ==============

Sinks are register and memory clock pins, the 48 spare flip-flops
included; the 20 memory clock pins arrive between 2.898 and 3.315 ns at
ss, and the 77 clk port registers between 2.947 and 3.347 ns.

9 Revision B
============

9.1 Changes
-----------

Revision B is the top level's I/O ECO. The top level moves its event
receiver beside the host interface and the capture block away from the
notch, so the event bus moves to the west edge and the port budgets of
the sample stream and the event bus tighten. Logic is unchanged and must
stay equivalent to the RTL frozen for revision A. Both revisions are
delivered until the move of the capture block is approved.

The following table gives the port budgets of both revisions in ``func``.
Budgets count from the mean clock arrival at the port registers, as in
revision A. The ``shift`` budgets stay at 18 ns.

======================================  ============  ============
Ports                                   Revision A    Revision B
======================================  ============  ============
``smp_*`` (input)                       4.4 ns        5.6 ns
``evt_valid``, ``evt_data`` (output)    5.0 ns        6.1 ns
``evt_ready`` (input)                   5.0 ns        6.1 ns
``reg_*`` (reg_clk, in and out)         18 ns         18 ns
======================================  ============  ============

The 66 event pins (``evt_ready``, ``evt_valid``, ``evt_data[0]`` to
``evt_data[63]``) keep their order and move to the lower third of the
west edge, whose top is a third of the die's height (800.58 um) above its
bottom edge. The order is kept as seen from the south-west corner. On the
south edge the run starts with ``evt_ready`` nearest that corner and goes
east. On the west edge it starts with ``evt_ready`` lowest and goes north,
so ``evt_data[63]`` is highest. The pins lie on met3 at the 2.72 um pitch
of the other west-edge pins, level with the FIFO output registers, and
the top edge of the highest pin's shape stays below 800.58 um. The
coordinates of each pin are given in the integration notes.

The sample and event budgets count from the clock arrival at the
register nearest the mean arrival of ``clk`` over its registers, at each
corner, as the SDC's reference pin gives it. With a 6.1 ns budget, ``evt_ready`` has
11.111 - 6.1 - 0.33 = 4.68 ns to the FIFO output register's enable
before the rest is taken off. The capture register may arrive up to the
port-register spread (about 0.2 ns at ss) before the
reference, the early derate takes 5% of its clock arrival (0.15 ns), its
setup time about 0.3 ns, and the late derate 5% of the path, which leaves
about 3.7 ns of path at ss. For hold the input delay is 0, so each port
path must be longer than the hold requirement plus the spread by which
its register's clock arrives after the reference, at ff, in both modes.
The layout of revision A closes these paths at revision B's budgets, so
the ECO only moves pins and rebuffers.

9.2 Frozen items
----------------

The following items stay exactly as in revision A's routed database.

* The logic, register names and every flip-flop, latch and clock gate.
  No flop is added or removed.
* The clock tree: its buffers, delay cells, clock gates and their copies,
  their places and their sinks.
* The ten memories, their places and orientations.
* The outline, the power grid and every pin other than the 66 event pins,
  with its shape, layer and place. Pins are placed one at a time, so
  that no other pin is placed again.
* Revision A's RTL, constraints and layout scripts, so that its database
  is rebuilt from its own run.

9.3 ECO steps
-------------

The ECO is a script on a copy of revision A's routed database and writes
revision B's database in a folder of its own. Clock-tree cells, clock
gates, flip-flops, latches, memories and the cells outside the cones of
the event and sample ports are marked do-not-touch before any step, and
every cell that the ECO does not change stays locked until the database
is written. It runs these steps.

1. Filler cells are removed.
2. The single-load chains of buffers and inverters that served only the
   long wires between the event ports and their registers (the FIFO
   output registers and the loads of ``evt_ready``) are removed, with
   the antenna cells on those wires. A chain with an odd number of
   inverters keeps one, so the polarity seen by each load is kept, and
   logic gates and tie cells stay.
3. The 66 event pins are placed one at a time on the west edge as section
   9.1 gives.
4. Port buffers are moved beside their new pins. Cells are added, resized
   or moved only on the event and sample port paths where revision B's
   timing needs it, and new cells take names that start with ``eco_``,
   so that no name of revision A is used again. New and moved cells are
   legalized with every other cell locked.
5. Each net whose pins were added, removed, moved or resized loses its
   wires and is routed again, globally and in detail. Antennas are
   checked after detailed routing and repaired, and the touched nets
   routed again, until none is left.
6. Parasitics are extracted and both modes are timed at ss, tt and ff
   (``make eco-timing``). A miss fails the check and is repaired in the
   script under the same locks before sign-off.
7. Filler cells are placed again, and the supply pins connected.
8. The touched cells are counted against revision A's database, and the
   frozen items compared.
9. Revision B's views (GDS, LEF, Liberty, SPEF, netlist and SDC) are
   written as for revision A.

Revision B has its own SDC for each mode and its own sign-off
configuration, with revision A's routed database as the start of its
frozen table. The scan shift simulation of all eight chains, the reset
simulation from unknown, the clock figures and the pin check run on
revision B's database as on revision A's.

9.4 Touched cells
-----------------

Cells are compared by instance name between the two routed databases.
A cell is added if only revision B has it, removed if only revision A has
it, resized if its master differs, and moved if its location or
orientation differs. Antenna diodes count as added. Filler and tap
cells, which have no logic and are not connected to signals, are not
counted. Removed cells are reported with the rest. Added and resized
cells together may number 1,000 at most, and moved cells 2,000. The count of rerouted nets is reported with them.
Setup and hold must be met in both modes at ss, tt and ff, on extracted
parasitics with 5% OCV, as for revision A.

10 Spare cells
==============

10.1 Purpose and mix
--------------------

Spare cells let a late functional change be made by changing metal
layers only, with every cell of the layout where it was. They are added
to revision A and therefore stand in both revisions. The RTL is not
changed by them, and they take part in no function until a change
connects them.

Spares come in clusters, each with its own tie cell. Every cluster holds
the gates, diodes and tie cell that the following table gives. Spare
flip-flops are added by clock domain, as the table of section 10.2 gives.

=====================================  ==============================  ==========
Function                               Cell                            Count
=====================================  ==============================  ==========
Inverter, two strengths                ``inv_2``, ``inv_4``            2, 1
Buffer, two strengths                  ``buf_2``, ``buf_4``            1, 1
NAND2                                  ``nand2_2``                     2
NOR2                                   ``nor2_2``                      2
AND-OR-invert, OR-AND-invert           ``a21oi_2``, ``o21ai_2``        1, 1
XOR2                                   ``xor2_2``                      1
MUX2                                   ``mux2_2``                      2
Antenna diode                          ``diode_2``                     2
Tie cell                               ``conb_1``                      1
Scan flip-flop with asynchronous       ``sdfrtp_1``                    2 a domain,
reset, ``clk`` or ``reg_clk``                                          where held
=====================================  ==============================  ==========

There are 26 clusters and 490 spare cells in all: 364 gates, 52 diodes,
26 tie cells, 42 ``clk`` flip-flops in 21 clusters and 6 ``reg_clk``
flip-flops in 3 clusters. That is 2.1% of the 23,680 synthesized cells.
The project keeps spares between 1% and 3% of the cell count, the range
usual for a block of this size, and the figure within it follows from
two needs. The count of clusters is set by reach (section 10.2), so that
a change's new wires stay short. The content of a cluster is set by the
size of the late fixes that the design reviews found
(``doc/design_review.rst``, tables 1 to 3): a qualifying gate, an
inverted condition, a held bit or a stall flag, each a few gates and at
most two flip-flops in one unit. A held bit on a spare flip-flop, which
has no enable, takes a MUX2, so each cluster has two. More spares would
add placement density in the detector channel, the congested part of
the layout, for changes that a metal-only fix could not carry anyway.

The gates are drive-2 cells beside the drive-4 inverter and buffer, so
that a spare can drive a few hundred micrometres of new wire. The
flip-flops are the drive-1 variant. Power recovery downsized drive-2
flip-flops to drive 1 in the first build, as nothing else holds them.
The diodes protect a new long wire against antenna faults, since a
metal-only change cannot add a cell.

10.2 Placement
--------------

Clusters are spread over the standard-cell area of the L, with more of
them where the logic is dense. The following table gives the centre of
each cluster in micrometres from the die's south-west corner, the clock
domains of its spare flip-flops, and the units it mainly serves.

=========  ==================  ============  ============  ===================================
Clusters   x (um)              y (um)        Spare flops   Area
=========  ==================  ============  ============  ===================================
c01        300                 665           none          Detector channel, west end
c02-c04    600, 900, 1,200     665           clk           Event FIFO, record packer
c05-c08    1,450 to 2,200      600           clk           Window, kernels, threshold
           (250 apart)
c09-c12    2,500 to 3,400      665           clk           Threshold, noise estimator
           (300 apart)
c13-c16    150                 250, 1,000,   c15 clk,      West strip beside the memories
                               1,550, 2,100  others none
c17-c18    600, 1,000          1,380         clk, reg_clk  Register bridge
c19-c21    1,400, 1,800,       1,380         clk           Resampler, configuration
           2,150                                           registers, towards the notch corner
c22        600                 1,700         clk, reg_clk  Register bridge
c23        450                 2,000         none          Sample input side
c24-c26    1,050, 1,550,       2,000         clk           Resampler, previous-turn banks
           2,050
=========  ==================  ============  ============  ===================================

Clusters c01, c13, c14, c16 and c23 lie more than 2.5 mm (Manhattan)
from the ``clk`` pin and hold no ``clk`` flip-flops, since section 8
keeps every clk-domain cluster within that distance. No design register
lies west of x = 450 um. The ``reg_clk`` flip-flops stand in the three
clusters beside the register bridge, whose ``reg_clk`` registers lie
within about 260 um of them.

Each unit is within reach of a metal-only change. Every register of the
design lies within 450 um (Manhattan) of a cluster centre, so a change's
new wires stay within a few hundred micrometres. Cells in the channels
between two memories are farther, up to about 800 um, and a change
there takes its spares from the cluster at the channel's mouth. The
check of section 10.6 measures the nearest cluster of each register.

Clusters keep out of the congested channels. No cluster centre lies
within 30 um of a memory, in the channel between two facing memories
less than 200 um apart (with a 20 um margin for the cluster's width), or
within 150 um of the notch's inner corner, where the channels between
``u_row5``, ``u_prev_odd`` and the notch meet. The global route of run
R7 left its last overflow in the detector channel between x = 1,500 and
2,300 um, at its north edge (y = 670 to 860 um) and at the mouth of the
channel between ``u_row4`` and ``u_row5``. The four clusters of that
stretch stand at y = 600 um, below the overflow. The insertion script
stops on a centre that breaks these rules, and the check fails a spare
more than 60 um from its cluster's centre.

10.3 Ties and protection
------------------------

Each input of a spare is tied through the tie cell of its own cluster.
Gate inputs, diode pins and the data, scan data and scan enable inputs
of the flip-flops go to its low output, and the flip-flop resets to its
high output, so a change breaks one short tie wire to free an input.
Outputs are left unconnected. The spare gates, diodes, tie cells and tie
nets are marked do-not-touch, so that repair, resizing and buffer
removal leave them as placed. A conb_1 keeps one free site on each side,
as every tie cell of the layout does.

10.4 Spare flip-flops
---------------------

The spare flip-flops are connected to their clock pin's net when they
are inserted, so clock tree synthesis takes them as sinks of their
domain's tree, and a change wires only their data, scan and reset pins.
The trunk of ``clk`` forms its tap groups from the design's own sinks
and then adds each spare flip-flop to the nearest group, so that the
spares do not move the groups. Their clock load counts in the insertion
delay and skew of section 8, whose figures are measured with them. They
are not marked do-not-touch, because the tree builder stops at a
do-not-touch sink. Their data and scan inputs are tied low and their
reset tied inactive.

The spare flip-flops are scan flip-flops that stand outside the eight
chains, which keep the lengths of section 5.3 until a change uses one.
A change that uses a spare flip-flop moves its reset pin from the tie to
its domain's synchronized reset and its data input to the new logic,
and stitches it into the nearest chain of its domain in metal. The scan
net between two neighbouring chain members is cut and routed through
the spare's scan data input and output, and its scan enable input moves
from the tie to the nearest ``scan_en`` buffer's net. That chain grows
by one, and the scan shift simulation, which takes the chain lengths
from the netlist, checks it. Full scan is thereby kept.

10.5 Metal-only changes
-----------------------

A metal-only change may alter the contacts from local interconnect to
met1 (mcon), met1 to met4 and the vias between them (via, via2 and
via3). Every layer below mcon, local interconnect included, and met5
with via4, which carry the power grid, stay as they are. That holds
every cell, filler included, in its place, with its master and its
instance name.

Revisions A and B and their scripts are frozen, so that both rebuild
exactly as released up to the register bridge mend of section 16. A
change is therefore made as a metal revision of each of them, revisions A1 and B1 for the first change. Its RTL, model,
testbench and case changes are patches in ``eco/`` (``eco/m1/`` for
metal revision 1), which make applies to a copy. They are not committed
into ``rtl/`` or ``tb/``. Each metal revision is a scripted stage on its
own revision's routed database, written as a flow variant of its own
(``a1``, ``b1``). Revision B1 is made by the same metal-only script
directly on revision B's routed database, and revision B's ECO is not
run again. Both metal revisions are signed off against the patched RTL.

Each metal revision has its own sign-off configuration. Its frozen
table starts from its own revision's released routed database, keeps
``base_layers``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, and names the eight layers above. On them every net
keeps its wires except the nets that the change reroutes, which the
table lists under ``except`` with the reason. The table of B1 thereby
holds revision B's base layers. Its goals are 0 cells added, removed,
moved and resized, and the count of rerouted nets is recorded.

The change's netlist keeps every gate of the routed netlist. The changed
RTL is synthesized, and the registers whose next state differs are
found by comparing the routed netlist with that synthesis. The logic
that differs is cut where the old and new cones meet, at existing nets
of the routed netlist. Only that difference is synthesized again, with
every cell outside the spare mix excluded, which gives its gates. They
are mapped onto free spares of the nearest clusters, and the mapping is
arranged so that every new net meets the slew and load limits of the
constraints. A drive-2 gate cannot drive a wire between two clusters,
so such a wire is driven by a spare buffer or an inverter pair. Tie
wires are broken only on the inputs that are used. A spare flip-flop keeps its instance name, and the equivalence
checks pair it with the RTL register by function. Gates that become
dead are left in place, their inputs tied by metal to the tie net of the
nearest cluster.

The changed nets are routed again, incrementally, on the allowed
layers. Antenna faults are mended only with the cluster's spare diodes
or by moving the wire to a higher layer, since no cell can be added.
Parasitics are extracted, both modes are timed at ss, tt and ff, the
clock figures of section 8 are measured, and DRC, LVS, antennas and
equivalence are checked, as for the first sign-off.

The list of spares that the change used and the list of gates that it
retired belong to the change and stand in its own files (``eco/m1/``
for metal revision 1). They are not written into
``flow/spare_plan.tcl``, which feeds revision A's placement stage, so
that editing it would rebuild revision A. The spare check reads the
change's lists from the change's files.

10.6 Checks
-----------

``make flow-spares`` lists the spares of a routed database with their
cell, cluster, place, ties and clock. It fails if a spare is removed or
resized, has lost a tie, lies more than 60 um from its cluster's centre,
has lost its do-not-touch mark, or drives a load, and if a spare
flip-flop is not on its clock's tree or is a ``clk`` flip-flop more than
2.5 mm from the ``clk`` pin. Used spares are listed and left out, and
each retired gate must have every input on a tie cell. It also gives the
distance of every unit's registers to the nearest cluster, and fails
beyond 450 um, and the utilization over the L with and without the
spares. It runs on both revisions and on each metal revision.

10.7 Reach of a tap
-------------------

A change taps existing nets, and a net that a drive-1 gate drives can
take only a short wire before its slew passes the 0.75 ns limit at ss.
Metal revision 1 met this on the FIFO's occupancy bit, whose XNOR
(``xnor2_1``) lies 133 um of route from the nearest spare, in c03. The
following figures give the reach that would have served it. They are
measured on that route at maximum RC and read from the kit's Liberty at
ss_100C_1v60.

=========================================  ==========================
Quantity                                   Value
=========================================  ==========================
Load at which ``xnor2_1`` reaches 0.75 ns  19.6 fF
Lightest spare input (``buf_2``)           1.7 fF
Wire on the tap's route                    0.150 fF per um
Route length that meets the limit          about 119 um, against 133
=========================================  ==========================

The next base-layer revision must place a spare buffer within 100 um
(Manhattan) of every drive-1 gate, which leaves about 19 um of detour,
or take the nets that a change may tap from drive-2 gates or stronger.
The clusters of section 10.2 stand 250 to 400 um apart, so the rule needs
single spare buffers between them. Until then, a tap on a drive-1 net
misses the limit wherever its route to a spare is longer than about
119 um, even with the net's loads moved onto the first repeater.

11 Metal revision 1
===================

11.1 Purpose
------------

Metal revision 1 (release 1.2) lets software see when back-pressure has
filled the event FIFO, the state in which every record offered is
dropped, and tell the revision from releases 1.0 and 1.1. It adds bit 7
``fifo_full`` of ``STATUS`` and the read-only register ``REVISION`` at
address 0x02. The register map, the ``STATUS`` bits and the cases in
which requests meet are given in the interface specification, sections
2 and 5.

11.2 Function
-------------

``fifo_full`` is a sticky bit of the clk domain with a reset value of
0. It is set in every ``clk`` cycle in which the event FIFO holds 16
records, 15 in the ring and one in the output register, as its
registers give at the start of the cycle, so it reads 1 from the next
cycle on. A write of 1 to bit 7 clears it, a write of 0 leaves it, and a
set in the cycle of the clearing write wins, as for the other sticky
bits. The clear comes from the same ``STATUS`` write strobe as that of
bits 1 to 5, so one write clears all the bits that it names or none. Admission allows more than nine records ahead
only with the stall flag set (section 2.7), so the FIFO holds 16 records
only after back-pressure.

With the flag set, a record is dropped only when 16 records are ahead of
it. Either the FIFO holds 16, and ``fifo_full`` is set in that cycle, or
it holds 15 and the record is the bump record of a window whose pit
record was admitted. In the second case the FIFO holds 16 in the next
cycle, which sets ``fifo_full``, unless a record leaves in the cycle of
the drop. Records dropped with the flag clear, more than nine ahead, do
not set ``fifo_full``.

``REVISION`` reads 0x00000001, a constant, and writes to it are ignored.
Releases 1.0 and 1.1 read 0 there, as at any unlisted address. It is
answered by the read multiplexer of the configuration registers in the
clk domain, as is every address other than 0x00 and 0x01, so a read
crosses to the clk domain and back. With ``rst_n`` low a read is not
acknowledged until the reset ends, and then returns 1. A fall of
``reg_rst_n`` during a read abandons it, as for any access, and a read
in the first cycle after either reset ends completes normally.

``rst_n`` clears ``fifo_full``, and ``reg_rst_n`` alone leaves it as it
is (section 5.1).

Records, latency, throughput, every other register and bit, and the
ports stay as in releases 1.0 and 1.1. Address 0x03 stays unlisted and
reads 0.

11.3 Layout
-----------

Metal revision 1 is made in metal only, by the script of section 10.5,
as revision A1 on revision A's routed database and revision B1 directly
on revision B's. Between A and A1, and between B and B1, only the eight
layers of section 10.5 change: mcon, met1, via, met2, via2, met3, via3
and met4. Every layer below mcon (li1, licon, poly, diffusion, wells and
implants) stays as it is, as do via4 and met5, which carry the power
grid. No cell is added, removed, moved or resized, filler included.

``fifo_full`` is held by one spare ``sdfrtp_1`` flip-flop of the clk
domain (section 10.4), ``spare_c20_clk_flop_1`` beside the other
``STATUS`` registers. Its reset pin moves from its tie to the reset net
of those registers, which scan mode takes straight from ``rst_n``, and
its data input to the new logic. It is stitched in metal into the
nearest clk-domain chain, ahead of ``u_config_regs.cfg_arc_step[0]``,
so chain 4 holds 915 flops and chains 0 to 3, 5 and 6 hold 914, in both
A1 and B1. Test patterns of revisions A and B do not apply to A1 and
B1. The set and clear of the bit and the read-back of bit 7 and of
``REVISION`` are mapped onto free spares of the mix of section 10.1 in
clusters c18 and c20, and the FIFO's occupancy bit reaches c20 through
buffers in c03, c18 and c19. The first of them is the ``buf_2`` of c03,
whose input is the lightest of that cluster, and the two gates that the
occupancy bit drove before take its output, so that the bit's drive-1
XNOR drives one wire and one input. No gate becomes dead, so none is
retired.
The used spares are listed in ``eco/m1/spares.tcl``.

11.4 Sign-off
-------------

Revisions A1 and B1 are each signed off by their own configuration
(section 10.5) at the targets of revisions A and B. The following table
gives them.

==============================  ================================================
Target                          Limit
==============================  ================================================
Setup and hold                  met in both modes at ss, tt and ff, on
                                extracted parasitics with 5% OCV (section 9.4)
Clock insertion and skew        within 3.5 ns and 0.6 ns for ``clk`` and
                                ``reg_clk`` at every corner (section 8)
Port budgets                    revision A's on A1, revision B's on B1
                                (section 9.1)
Static IR drop                  within 3% per rail (section 7)
DRC, LVS, antennas              clean
Touched cells                   0 added, removed, moved and resized, with the
                                count of rerouted nets recorded
Frozen items                    base layers, pins, pin order, outline and clock
                                tree of the revision's own routed database
Equivalence                     routed netlist equal to the synthesis of the
                                patched RTL
Gate-level bench                the patched bench passes on the routed
                                netlist
Bench, coverage, mutants        the patched bench on the patched RTL at the
                                bars of releases 1.0 and 1.1, with the runs
                                ``fifo_full``, ``fifo_full_resets`` and
                                ``revision``
Crossings                       as for revisions A and B
Slew, capacitance, fanout       the limits of the constraints, new nets
                                included
Placement, routing, grid        as for revisions A and B
Scan shift                      all eight chains flushed, the chain that grew
                                included
Reset from unknown              no unknown control output
Spare check                     passes with the used spares left out and each
                                retired gate's inputs tied (section 10.6)
==============================  ================================================

12 Speed grade at 100 MHz
=========================

12.1 Purpose
------------

The level ``defect_detector_100mhz`` (release 1.4) is revision A closed
with ``clk`` at 10.0 ns, for 100 Mpixel/s. Its RTL, function, modes,
clock and port names, pin placement and pin order, outline and eight scan
chains are revision A's. The latencies of section 2.7 are kept, and each
record leaves in the same cycle as in revision A. ``reg_clk`` and scan
shift stay at 25 MHz. Inside the outline the grade has a separate layout,
synthesized at 10 ns and placed by revision A's floorplan, grid, pin and
scan scripts, with a spare-cell plan of the same kind (section 10).
Revisions A, B, A1 and B1 are not changed by it.

12.2 Clocks
-----------

The following table gives the clocks of the grade. Uncertainty is 0.33
ns for setup and 0.05 ns for hold on every clock in both modes.

===========  ==============  ===============  ===============================
Clock        Period (func)   Period (shift)   Domain
===========  ==============  ===============  ===============================
``clk``      10.0 ns         40 ns            datapath, memories, config
``reg_clk``  40 ns           40 ns            register-port side of bridge
===========  ==============  ===============  ===============================

``clk`` may run at any period from 10 ns to 40 ns, at any phase and ratio
to ``reg_clk``.

Insertion delay must stay within 3.5 ns and skew within 0.6 ns for both
clocks at every corner, and the registers at the ports within 0.5 ns of
their mean arrival, as in section 8.

12.3 Budgets
------------

The external delays are revision A's in nanoseconds, since the top
level's wires and capture block do not become faster with the clock. The
following table derives what is left inside the partition at ss, before
the 5% derates. Budgets count from the mean clock arrival at the port
registers, as in section 9.1.

======================================  ==========  =======================================
Path                                    Outside     Inside
======================================  ==========  =======================================
Register to register, ``clk``           -           10.0 - 0.33 = 9.67 ns
``smp_*`` to the input registers        4.4 ns      10.0 - 4.4 - 0.33 = 5.27 ns
``evt_valid``, ``evt_data`` out         5.0 ns      10.0 - 5.0 - 0.33 = 4.67 ns
``evt_ready`` to the FIFO output stage  5.0 ns      10.0 - 5.0 - 0.33 = 4.67 ns
``scan_in``, ``scan_out`` 0 to 6, func  5.0 ns      10.0 - 5.0 - 0.33 = 4.67 ns
``reg_*`` and chain 7, ``reg_clk``      18 ns       40 - 18 - 0.33 = 21.67 ns
Memory read, falling edge to capture    -           5.0 - 0.33 = 4.67 ns
``scan_*`` in ``shift``                 18 ns       40 - 18 - 0.33 = 21.67 ns
======================================  ==========  =======================================

The crossings between ``clk`` and ``reg_clk`` are bounded to one
``clk`` period, now 10.0 ns, with no hold check. A handshake level spends
at least two cycles of the capturing clock (20 ns or more) in its
synchronizer before the bus that it qualifies is read, so the bound keeps
the bus settled with margin. The paths from ``rst_n`` and ``reg_rst_n``,
and in the layout flow those from ``scan_mode`` and ``scan_en``, have the
same 10.0 ns bound. The ``shift`` constraints are revision A's.

The grade is signed off at these budgets. Its layout closes the port
paths at revision B's budgets (section 13.2), as revision A's layout
does at 90 MHz, so that revision B at 100 MHz is an ECO that only moves
pins and rebuffers. The first layout of the grade (run G1), closed at
the budgets above, left ``evt_ready`` needing 4.37 ns at ss, which
misses revision B's 3.57 ns by 0.80 ns.

12.4 Memory read
----------------

The memory read keeps half a cycle, now 5.0 ns, from the falling edge at
the memory to its capture register. The memories have only a typical
view, whose clock-to-output of 0.38 to 0.53 ns becomes about 0.58 ns
with the 10% derate of a typical-only view. Every figure of a path into
or out of a memory is therefore an estimate. On the grade's routed layout
the worst read path has 2.51 ns of slack at ss (run G3, 2.06 ns in run
G1, an estimate on the typical view), against 2.55 ns in revision A at
11.111 ns.

12.5 Layout
-----------

The grade is synthesized with the 10.0 ns clock and laid out by
revision A's scripts, with its own constraints and one setting of its
own: the floorplan check holds its placed cell area to its own
synthesis. The outline, macro places, grid, pins, scan chains and spare
clusters are revision A's. As in revision A, the layout closes the port
paths at revision B's budgets. Run G1 read the worst paths by unit at
each stage of a layout closed at the grade's own budgets: before the
placer's repair the event FIFO's ``evt_ready`` paths missed by 0.52 ns
and one register bridge path by 0.21 ns, and the repair after the clock
tree closed every unit. Run G3 closed the layout at revision B's
budgets, and the repair brought the ``evt_ready`` path to 3.51 ns at ss
(section 13.3). No RTL change, useful skew or ECO stage was needed.

After detailed placement, a register that lies more than 440 um from
every spare cluster is moved to the nearest free place within 420 um
and legalized again, so that the 450 um reach of section 10.2 holds
after the clock tree and repair. In run G3 this moved one resampler
register 35 um along the channel between ``u_row4`` and ``u_row5``,
from 455 um to 420 um of cluster c20. Revision A's placement has no
register beyond 440 um and is not changed.

12.6 Sign-off
-------------

The grade is signed off by its own configuration at the following
targets.

==============================  ================================================
Target                          Limit
==============================  ================================================
Setup and hold                  met in ``func`` and ``shift`` at ss, tt and ff,
                                on extracted parasitics with 5% OCV
Port budgets                    those of section 12.3
Clock insertion and skew        3.5 ns and 0.6 ns for ``clk`` and ``reg_clk``
                                at every corner; port registers within 0.5 ns
Throughput                      ``pixel_msps`` of 100 or more at
                                ``+period_ns=10``
Outline and pins                revision A's, by the frozen table of the
                                configuration
Starting utilization            45% over the L
Die area                        8.63 mm2 at most
Static IR drop                  within 3% per rail, each memory at 6.7 mW
                                (6 mW at 90 MHz, scaled to 100 MHz)
DRC, LVS, antennas              clean
Equivalence                     routed netlist equal to the grade's synthesis,
                                which is equal to the RTL
Gate-level bench                the locked bench on the synthesized and routed
                                netlists
Scan shift, reset, spares       all eight chains flushed; no unknown control
                                output after reset; spare check passes
Cells                           48,000 at most, reported against revision A's
                                23,680
Power                           at tt on the workload, reported against
                                revision A's 158.6 mW
==============================  ================================================

13 Revision B at 100 MHz
========================

13.1 Purpose
------------

The level ``defect_detector_revb_100mhz`` (release 1.5) is the 100 MHz
grade with revision B's event pins and budgets. It is delivered beside
the grade for the same reason that revision B is delivered beside
revision A: the top level's move of the capture block awaits approval,
and a 100 MHz part must exist for either top-level floorplan. It is
made as revision B is made at 90 MHz. The grade's layout is closed at
revision B's budgets (section 12.5), and the level is revision B's I/O
ECO of section 9.3 run on the grade's routed database. Its function,
clocks, modes, latencies and scan chains are the grade's, and ``clk``
runs at 10.0 ns. Revisions A, B, A1 and B1 are not changed. The grade's
database changes with its layout, so the grade is signed off again at
its own limits.

13.2 Budgets
------------

The external delays are revision B's in nanoseconds. The following
table derives what is left inside the partition at ss, before the 5%
derates. Budgets count from the mean clock arrival at the port
registers, as in section 9.1.

======================================  ==========  =======================================
Path                                    Outside     Inside
======================================  ==========  =======================================
Register to register, ``clk``           -           10.0 - 0.33 = 9.67 ns
``smp_*`` to the input registers        5.6 ns      10.0 - 5.6 - 0.33 = 4.07 ns
``evt_valid``, ``evt_data`` out         6.1 ns      10.0 - 6.1 - 0.33 = 3.57 ns
``evt_ready`` to the FIFO output stage  6.1 ns      10.0 - 6.1 - 0.33 = 3.57 ns
``scan_in``, ``scan_out`` 0 to 6, func  5.0 ns      10.0 - 5.0 - 0.33 = 4.67 ns
``reg_*`` and chain 7, ``reg_clk``      18 ns       40 - 18 - 0.33 = 21.67 ns
Memory read, falling edge to capture    -           5.0 - 0.33 = 4.67 ns
``scan_*`` in ``shift``                 18 ns       40 - 18 - 0.33 = 21.67 ns
======================================  ==========  =======================================

The crossings, resets and test controls keep the grade's bounds of
section 12.3. Each memory counts at 6.7 mW for the grid, and one pixel
a cycle gives 100 Mpixel/s.

13.3 The ``evt_ready`` path
---------------------------

``evt_ready`` is the one input that is not registered (section 2.7). It
drives the output register's enable and the read select through a
buffer tree of about 70 loads. Its path takes the time from the port
through the tree, the read select and the output multiplexer to the D
pin of an ``sdfrtp_1`` output register, that register's setup (about
0.65 ns at ss with its scan multiplexer), and the time by which its
clock arrives before the reference register. The last term is the 5%
derate: both clocks arrive about 3.06 ns after the edge, the reference
late and the capture early, so about 0.31 ns is lost even with the
output registers at the mean. It is not skew.

On the grade's first layout, closed at revision A's budgets, the path
needed 4.37 ns against 3.57 ns (3.43 ns to the D pin, run G1). Revision
B's ECO alone cannot close such a miss, since the pin move gained only
about 0.1 ns at 90 MHz and repair on that database touches more than
the 1,000 cells that the ECO may. The fixes were planned in this order,
each judged at global route and after routing, with a target of 3.95 ns
or less for the layout before any skew:

1. The grade's layout closed at revision B's budgets, with the FIFO
   output stage and the ``evt_ready`` tree placed and sized by the
   repair for those budgets.
2. The FIFO output stage's next-state logic rewritten so that
   ``evt_ready`` is only the final select in front of each output
   register, with the same registers, function and latencies. The
   rewrite would be a patch set applied to a copy of the RTL, proved
   register for register equal to the frozen RTL before the bench and
   the mutants run on it. A rewrite as ``evt_ready ? head_record :
   hold`` loses ``have_record`` from the data enable and changes
   ``evt_data`` in a cycle with valid and ready high and no record
   stored, which the bench does not compare.
3. Useful skew on the output registers (section 13.4).

The first fix closed the path. On the grade's layout of run G3 it takes
3.51 ns (2.51 ns to the D pin), and on the level after the pin move
3.36 ns (2.35 ns). The rewrite and the skew were not made, and the RTL
stays as frozen.

13.4 Useful skew
----------------

Useful skew is the last fix and was not needed. Its bounds are kept
here for a later layout. A delay on the output registers' clock must sit
in a sub-tree below the trunk's balance point, since a delay in a trunk
branch is padded into every other branch by the balance and would raise
the insertion to about 3.73 ns. The skew limit of 0.6 ns bounds it to
about 2.86 + 0.6 - 3.06 = 0.40 ns later at ss on the grade's tree, which
gains ``evt_ready`` about 0.38 ns. It costs the event outputs 1.05 times
the delay, so each output register under the sub-tree must keep that
much slack, or the sub-tree must leave it out.

13.5 ECO and frozen items
-------------------------

The ECO is the script of section 9.3, run on a copy of the grade's
routed database with the level's own constraints. It moves the 66 event
pins to the lower third of the west edge in revision B's order and
rebuffers their paths. The limits of section 9.4 hold, counted against
the grade's routed database: at most 1,000 cells added or resized and
2,000 moved, and no flop added or removed. The level's frozen table
holds logic, clock tree, outline, pins and pin order against the grade's
routed DEF, except the event pins and ``scan_out[7]``, whose neighbour
along the edge changes as in revision B.

13.6 Sign-off
-------------

The level is signed off by its own configuration, which includes its
locked limits, at the following targets. The grade's own targets stay
those of section 12.6.

==============================  ================================================
Target                          Limit
==============================  ================================================
Setup and hold                  met in ``func`` and ``shift`` at ss, tt and ff,
                                on extracted parasitics with 5% OCV
Port budgets                    those of section 13.2, held by sign-off's
                                ``sdc`` check
Clock insertion and skew        3.5 ns and 0.6 ns at every corner; port
                                registers within 0.5 ns of their mean
Throughput                      ``pixel_msps`` of 100 or more at
                                ``+period_ns=10``
Pins                            event pins on the lower third of the west edge
                                in bus order; every other pin, the outline and
                                the macros as in the grade
Touched cells                   1,000 added or resized, 2,000 moved
Static IR drop                  within 3% per rail, each memory at 6.7 mW
DRC, LVS, antennas              clean
Scan shift, reset               all eight chains flushed; no unknown control
                                output after reset
Cells and power                 reported against the grade's 24,626 cells and
                                176.7 mW
==============================  ================================================

14 Revision C
=============

14.1 Purpose
------------

Revision C is the next base-layer revision of the partition, for a top
level in which the capture block has left the notch. The partition gets
a rectangular slot of at most 4,200 x 1,500 um and must use at most
6.0 mm2 of it, against 8.63 mm2 for the L's bounding box and 7.29 mm2
for the L. No rectangle of 5.6 mm2 or more fits inside the L, so the
slot is a new place in the top level's floorplan. Revision C is a new
layout from synthesis at 11.111 ns with revision B's budgets, not an
ECO. Revisions A, B, A1, B1 and both 100 MHz levels are not changed.

Metal revision 1 becomes base logic. Revision C synthesizes the frozen
RTL with the patch of section 11 applied to a copy, so ``STATUS`` bit 7
``fifo_full`` is an ordinary scan flip-flop in a chain and ``REVISION``
reads 0x00000001 from ordinary cells. The occupancy tap of section 10.7
does not exist. ``KCOLS`` stays 7.

14.2 Outline
------------

The outline is built from its parts. Ten memories of 683.1 x 416.54 um
stand in two rows of five. Across, a west logic column, the five
memories, four gaps and an east strip sum to the width. Up, a south
strip, two memories, the detector channel and a north strip sum to the
height. Widths are whole sites of 0.46 um, and each memory row's top
edge lies 0.8 um above a multiple of the 6.9 um track period, as the
memories' side pins need (section 6). The strips and the channel are
set so that both rows land on that grid.

The following table gives the parts and the outline.

=====================================  ==============
Part                                   Size (um)
=====================================  ==============
West logic column                      250.24
Memory width (five)                    683.10
Gap between memories (four)            100.28
East strip                             40.02
Die width                              4,106.88
South strip                            39.66
Memory height (two)                    416.54
Detector channel                       542.56
North strip                            39.70
Die height                             1,455.00
Die area                               5,975,510 um2
Core (margins of 10.12 and 10.88 um)   4,086.64 x 1,430.72
=====================================  ==============

The die stands in the slot's south-west corner, with 93.12 um of the
slot's width and 45.00 um of its height left to the top level. The
aspect ratio is 2.82. Utilization is counted as revision A's 45% is,
synthesized cells, taps and macros over the core: (308,963 + 46,017 +
2,845,385) um2 over 5,846,838 um2 is 54.7%, against at least 54%.

14.3 Floorplan and pins
-----------------------

The data flow runs from east to west. The previous-turn banks stand at
the east end of both rows, read port toward the channel and write port
toward the edge strip, beside the resampler. The six row-buffer and two
noise-state memories face the channel with port 0, as in the L. Every
memory's ``clk0`` pin faces the gap that holds the ``clk`` pin. Soft
blockages keep global placement out of the gaps, and each memory keeps
a 10 um halo.

The following table gives the memory order from west to east.

===========  ===============  ===============  ==================================
Column       North row        South row        Orientation (north, south)
===========  ===============  ===============  ==================================
1            ``u_row3``       ``u_row0``       MY, R180
2            ``u_row4``       ``u_row1``       MY, R180
3            ``u_row5``       ``u_row2``       R0, MX
4            ``u_noise1``     ``u_noise0``     R0, MX
5            ``u_prev_odd``   ``u_prev_even``  MX, R0
===========  ===============  ===============  ==================================

The pins are placed by interface, as the following table gives.

========================================  =========================================================
Ports                                     Place
========================================  =========================================================
``clk``, ``rst_n``                        north edge, over the gap between columns 2 and 3
``smp_*`` (15)                            east edge, centred on the middle third
``evt_ready``, ``evt_valid``,             west edge, lower third, from 150 um up in revision B's
``evt_data[63:0]``                        order (``evt_ready`` lowest), 2.72 um pitch
``reg_*``, ``scan_*`` (95)                west edge, upper half, ending 40 um below the top
========================================  =========================================================

The FIFO and the logic that serves only it are guided to a region of
the channel west of the clock gap and within 2 mm of the ``clk`` pin,
and repeaters carry the event bus to the west edge. The west column
holds the register bridge, the ``reg_clk`` tree and chain 7.

14.4 Clock
----------

Insertion counts from the pin. The ``clk`` trunk starts at the mouth of
the clock gap on the channel (1,766.86, 980.00 um), so that one wire
runs down the gap from the pin. From there a chain of ``clkbuf_16``
repeaters, one every 2 mm at most, runs to each tap group of about 150
registers, and the tree builder grows the trees below the taps. A
memory clock pin more than 300 um from the centre of its group gets a
chain of its own that ends at the pin. Branches that arrive early are
padded to the latest one, as in section 8.

The arrangement was settled by a trial through clock-tree synthesis and
global route, measured at ss on the placement estimate by the
project's clock script. The floorplan, outline and pins were those
above in every arrangement, and the clock structure changed. The
following table gives the three arrangements.

============================  ==============  ==============  ==============
Figure                        1               2               3
============================  ==============  ==============  ==============
Root                          at the pin      gap mouth       gap mouth
Repeater span (um)            1,300           2,000           2,000
Registers per tap group       250             150             150
Memory pins on own chains     none            none            14
Branches, repeaters           32, 81          45, 90          59, 124
``clk`` insertion, ss (ns)    3.536           3.498           3.406
Skew (ns)                     0.362           0.302           0.287
Port registers to mean (ns)   0.189           0.148           0.158
Global route overflow         0               0               0
============================  ==============  ==============  ==============

Arrangement 3 is used. It meets the 3.5 ns limit and stops short of the
3.3 ns goal of the trial. Every path from the pin passes the port, a fan
at the root, two or three trunk repeaters and two or three levels of
tree, each 0.3 to 0.55 ns at ss, and the balance pads the branches near
the root up to the latest one. The latest branches are those of clock
gates, whose registers hang one gate deeper than the rest. In the
rectangle the far sinks are about 2.5 mm from the root along the
channel, against 2.5 mm from the pin in the L, so the tree keeps
revision A's depth. Two further arrangements, a looser balance and gate
copies at half the reach, came to 3.582 and 3.467 ns and were not used
(run C1). On the routed level the insertion at ss is 3.475 ns.

14.5 Budgets
------------

The budgets are revision B's at 11.111 ns (section 9). The samples have
5.6 ns outside and 5.18 ns inside, the event outputs and ``evt_ready``
6.1 ns outside and 4.68 ns inside, the register port and chain 7 18 ns
on ``reg_clk``, and chains 0 to 6 5.0 ns outside on ``clk``. Scan shift
runs at 40 ns with 18 ns on every port. The crossings and every
exception are those of revision A.

14.6 Spare cells
----------------

The clusters of section 10 keep their mix, at new places: one about
every 300 um along the channel and one within 85 um of each gap, five
in each edge strip, two in the east strip and four in the west column,
29 in all. Every row lies within 436 um of a cluster centre, so every
register is within the 450 um reach of section 10.2 without being
moved after placement. Spare ``clk`` flops stand only in clusters
within 2.5 mm of the ``clk`` pin.

Revision C takes the first rule of section 10.7. Single spare buffers
(``buf_2``, each with its own tie cell) stand on a lattice generated by
steps of (2r, 0) and (r, r) with r = 80 um, which covers the plane
within r in Manhattan distance. A lattice point in a macro or its halo
moves to the nearest row in each of the four directions. Every drive-1
gate (a cell of drive strength 1 or 0 with a signal output, flops
included, clock drivers and spares left out) then lies within 100 um of
a spare buffer, counted between cell centres. The spare check holds the
rule on the routed database.

14.7 Sign-off
-------------

Revision C is signed off by its own configuration, which includes its
locked limits, at the following targets.

==============================  ================================================
Target                          Limit
==============================  ================================================
Setup and hold                  met in ``func`` and ``shift`` at ss, tt and ff,
                                on extracted parasitics with 5% OCV
Port budgets                    those of section 14.5, held by sign-off's
                                ``sdc`` check
Throughput                      90 Mpixel/s
Die                             inside the 4,200 x 1,500 um slot, at most
                                6,000,000 um2, utilization 54% or more
Clock insertion and skew        3.5 ns and 0.6 ns at every corner; port
                                registers within 0.5 ns of their mean
Static IR drop                  within 3% per rail, each memory at 6 mW
DRC, LVS, antennas              clean
Scan shift, reset               all eight chains flushed; no unknown control
                                output after reset
Spares                          reach of section 14.6
Power, cells, wire length       reported against revision A's (158.6 mW and
                                23,680 cells at tt on the workload)
==============================  ================================================

15 Revision D
=============

15.1 Purpose
------------

Revision D is revision C with its power on the workload at tt lowered by
at least 15%, from 159.0 mW to 135 mW or less, at the same function,
latency, clocks, modes, budgets, outline, floorplan, pins and spare rule.
It is a new layout from synthesis at 11.111 ns, not an ECO. rtl/ stays
as released: revision D synthesizes metal revision 1's patched RTL with
a patch of its own (``eco/revd/``), and ``KCOLS`` stays 7. The bench,
the cases and the activity setup are revision C's. The workload case is
the same file (``stim.hex`` MD5 2bd0d36961291f633e038418d9a7ea2f), at
the same corner and with the same 6 mW allowance for each memory.

15.2 Power of revision C
------------------------

Revision C's power was measured on its signed-off database (run C2)
before any change. The following table gives sign-off's figures. The
memory group holds each memory's Liberty power and the allowance of
6 mW for each of the ten.

=========================  ==========
Figure                     mW
=========================  ==========
Total                      158.99
Internal                   83.42
Switching                  15.39
Leakage                    0.18
Clock network              18.57
Sequential                 24.95
Combinational              5.50
Memories                   109.96
Of that, allowance         60.00
=========================  ==========

The per-instance power of sign-off's report, summed by unit
(``make power-breakdown``), is given in the following table. Cells with
flat names from synthesis and repair are put in the unit whose nets
they share, and the clock network is every buffer, inverter and gate
from ``clk`` and ``reg_clk`` to the register and memory clock pins.

========================  ======  ==========
Unit                      Cells   mW
========================  ======  ==========
Memories (Liberty)        10      49.96
Clock network             832     18.57
``u_row_window``          3,927   6.65
``u_resampler``           3,701   5.12
``u_kernel_bump``         6,616   4.96
``u_kernel_pit``          6,259   4.94
``u_config_regs``         3,081   3.01
``u_noise_estimator``     1,344   2.16
``u_threshold``           1,272   1.58
``u_event_fifo``          3,901   0.51
``u_reg_bridge``          855     0.46
Other units and spares               1.08
========================  ======  ==========

Of the memories' 49.96 mW, 49.71 mW is the internal power of their
twenty clock pins. Every pin toggles at 180 Mtransitions/s, and the
view charges 13.808 pJ for each transition in every select state, so
each pin costs 2.485 mW whether or not its port is selected. Port 0 of
the row-buffer and noise-state memories is selected in 41.9% of the
workload's cycles, port 0 of the previous-turn banks in 47.9% and their
port 1 in 23.9%, and port 1 of the other eight never. The clock pins
are thus the largest single cause, and the rest of the logic, clock
network included, is about 49 mW.

15.3 Memory clocks
------------------

The wrapper ``sram_512x32`` states which ports an instance uses. Port 1
of the eight single-port memories has no clock (``clk1`` tied low,
``csb1`` high, ``addr1`` at 0), which saves 19.9 mW by the view. Port 0
of those eight takes its clock through a ``clock_gate`` enabled by
``p0_en``, the register that also drives ``csb0``. ``p0_en`` changes at
a rising edge and holds the select of the next edge, and the gate's
latch is open while ``clk`` is low, so a cycle whose edge is selected
passes with both its edges, and every other edge is stopped. The read
of a passed cycle is captured half a cycle after its falling edge, at
the next rising edge, as in section 12.4, and no unit reads a memory
output later than that. In ``shift`` the gate is open through
``scan_mode``. The property that a selected port always sees its edge
is proved on the wrapper, and fails on a copy whose gate takes the
write enable.

Both ports of the previous-turn banks stay on the free clock. Their
clock pins are the farthest ``clk`` sinks, and a gate there would put
the latest branch past the 3.5 ns limit for 2.5 mW (review finding 59).

15.4 Clock
----------

The tree is revision C's (section 14.4) with one addition for the gated
memories. Each memory's gate is drawn beside its ``clk0`` pin, and the
registers that drive its ``addr0``, ``wmask0``, ``din0``, ``csb0`` and
``web0`` move below a second ``sdlclkp`` with its enable tied high. Both
gates hang from the end of one chain of the trunk, so the registers come
one gate and their tree below the chain end and the pin one gate below
it, and the pin never trails its registers (review finding 61). A
register that drives several memories goes with the first of them. A
delay cell of about 0.25 ns ahead of the memory's gate, and a weaker
gate, then bring the pin up to 0.03 ns before its earliest register,
which keeps the skew within the limit. After global route each pad is
checked again on the routes, with the estimate taken from the slow
corner's extraction rules, and a pad whose pin is not 0.03 ns ahead of
its earliest register comes out. Memory input nets are held from the
clock tree on, so that neither timing repair nor the router's repair
adds a cell to them.

The structure was settled by a trial through clock-tree synthesis and
global route (run D1), accepted at an insertion at ss of 3.43 ns or
less (review finding 60). The following table gives the adopted
structure's trial and the routed level.

================================  ==============  ==============
Figure                            Trial           Routed
================================  ==============  ==============
``clk`` insertion, ss (ns)        3.240           3.373
Skew, ss (ns)                     0.433           0.546
``clk`` insertion, ff (ns)        1.274           1.256
Skew, ff (ns)                     0.219           0.250
Port registers to mean, ss (ns)   0.077           0.217
Gated pin less earliest register  -0.028          +0.018
at ss (ns)
Hold at ff, memory inputs (ns)    +0.201          +0.175
================================  ==============  ==============

The routed tree is 0.133 ns later at ss than the trial's estimate, and
``u_row3``'s pin trails its earliest input register by 0.017 ns at ss
and 0.023 ns at ff on the delivered database (run R19). That register's arrival is the earliest of
``u_row2``, ``u_row3`` and ``u_row4`` alike, so it is a register they
share, which hangs below the matching gate of the first memory it
drives. Hold at that memory's input pins
is +1.067 ns at ss and +0.341 ns at ff. This is a miss of the rule of
review finding 61. The memory clock report fails on it, the miss has its
row in ``signoff/pending``, and revision D is not signed off while the
report fails. The worst hold at ff on a
memory input pin, +0.175 ns, is on ``u_prev_odd``, which is not gated.

15.5 Logic
----------

After the memory clocks the logic and its clock network are about
49 mW of the total, against a goal that the memory clocks alone meet
with about 7 mW to spare. No register bank was gated and no cell sized
down in this revision. The breakdown names the candidates for a later
one: the clock network (18.6 mW, of which 10.7 mW is switching on its
wires), and ``u_config_regs``, whose 3.0 mW is almost all internal
power of registers loaded only at a commit.

15.6 Sign-off
-------------

Revision D is judged by its own configuration and its own checks, and
counts as signed off only when both pass; the memory clock report fails
on ``u_row3`` (section 15.4). The configuration includes its locked
limits: revision C's targets of section 14.7 and a power of
135 mW or less on the workload at tt (sign-off's ``power_mw`` goal).
Revision D's RTL is proved equal to revision C's patched RTL with the
16 clock pins of the eight single-port memories as the only
differences, and the netlists equal to revision D's RTL.

16 Register bridge mend
=======================

Every level carries the mend of section 5.2: the reg_clk-side
synchronizers of the acknowledge and of the clk domain's run status
have no reset.

The mend is a patch (``eco/bridge/``) applied to each level's RTL:
revision A's in ``rtl/``, metal revision 1's and revision D's. The
layouts keep the netlists of the RTL before it, and take it as a
metal-only change on each level's routed and filled database at the
start of the final stage: the ``RESET_B`` pins of the four synchronizer
flip-flops move to the HI net of the nearest spare tie cell, and only
those pins' two nets are routed anew. No cell is added, removed, moved
or resized. Revision B, revision B at 100 MHz and metal revisions A1
and B1 start from the mended databases of their revisions. Each level
is signed off against its mended RTL: bench and gate-level bench,
equivalence of the routed netlist to the mended RTL synthesized with
the level's own settings, and the RTL check.
