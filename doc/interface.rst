.. ------------------------------------------------------------------
.. interface.rst : ports, registers and ordering rules
.. ------------------------------------------------------------------

===============================================
Spiral-Scan Defect Detector: Interface
===============================================

1 Ports
=======

Every input except ``evt_ready`` is registered at the pin, and every output
comes straight from a register. The following table lists the ports.

=================  =====  =====  =========  ===========================================
Port               Dir    Width  Clock      Function
=================  =====  =====  =========  ===========================================
``clk``            in     1      -          datapath clock, 90 MHz
``rst_n``          in     1      async      clk-domain reset, active low
``smp_valid``      in     1      clk        sample valid
``smp_data``       in     12     clk        sample value, unsigned
``smp_sot``        in     1      clk        first sample of a turn
``smp_sof``        in     1      clk        first sample of a field
``evt_valid``      out    1      clk        record valid
``evt_data``       out    64     clk        defect record
``evt_ready``      in     1      clk        receiver ready
``reg_clk``        in     1      -          register-port clock, 25 MHz
``reg_rst_n``      in     1      async      reg_clk-domain reset, active low
``reg_req``        in     1      reg_clk    access request
``reg_we``         in     1      reg_clk    1 write, 0 read
``reg_addr``       in     8      reg_clk    word address
``reg_wdata``      in     32     reg_clk    write data
``reg_ack``        out    1      reg_clk    access acknowledge
``reg_rdata``      out    32     reg_clk    read data, valid with ``reg_ack``
``scan_mode``      in     1      static     test mode
``scan_en``        in     1      static     scan shift enable
``scan_in``        in     8      clk        chain inputs (chain 7 on ``reg_clk``)
``scan_out``       out    8      clk        chain outputs (chain 7 on ``reg_clk``)
=================  =====  =====  =========  ===========================================

2 Register map
==============

Addresses are word addresses. Unlisted addresses read 0 and ignore writes,
as do bits not shown. Registers marked holding take effect at the next
start of field after a commit. The reset value of every holding register
is also its active value after reset.

The map covers releases 1.0 and 1.1 and metal revision 1 (release 1.2).
Metal revision 1 adds ``REVISION`` at address 0x02 and bit 7
``fifo_full`` of ``STATUS``, marked below. Releases 1.0 and 1.1 have
neither, so they read 0 at address 0x02 and in ``STATUS`` bit 7 and
ignore writes there. Address 0x03 is unlisted in every release.
After ``rst_n`` rises, ``BRIDGE.core_in_reset`` reads 1 for up to three
``clk`` cycles and then three ``reg_clk`` cycles, while samples are
accepted from the third ``clk`` edge. It follows the clk domain alone:
``reg_rst_n`` does not change it.

=======  ================  =======  ========  ==========  ===============================================
Address  Name              Access   Domain    Reset       Fields
=======  ================  =======  ========  ==========  ===============================================
0x00     ``ID``            RO       reg_clk   0x44455431  identification
0x01     ``BRIDGE``        RO       reg_clk   0x1         bit 0 ``core_in_reset`` (clk domain in reset)
0x02     ``REVISION``      RO       clk       0x1         31:0 metal revision, 1 (metal revision 1 only)
0x04     ``CTRL``          WO       clk       0           bit 0 ``commit``, write 1 to commit; reads 0
0x05     ``STATUS``        RO/W1C   clk       0           see below
0x06     ``DROPS``         RO/W     clk       0           15:0 dropped records, saturating; any write clears
0x08     ``TURN_SAMPLES``  RW hold  clk       2048        11:0 N, samples per turn, 17 to 2048
0x09     ``FIELD_TURNS``   RW hold  clk       8192        13:0 turns per field, 2 to 8192
0x0A     ``GRID_COLS``     RW hold  clk       2048        11:0 pixels per row, 16 to 2048
0x0B     ``ARC_START``     RW hold  clk       0x0008000   27:0 start arc position, 12.16
0x0C     ``ARC_STEP``      RW hold  clk       0x10000     19:0 arc step, 4.16, at least 1.0
0x0D     ``RAD_START``     RW hold  clk       0x8000      15:0 start radial weight, 0.16
0x0E     ``RAD_STEP``      RW hold  clk       0           15:0 radial step, signed 0.16
0x0F     ``NOISE_INIT``    RW hold  clk       0x0100      15:0 initial noise, 12.4
0x10     ``NOISE_SHIFT``   RW hold  clk       3           2:0 noise averaging shift
0x11     ``THR_MULT``      RW hold  clk       0x050       11:0 threshold multiple, 8.4
0x20     ``PIT_COEF0``     RW hold  clk       0           four signed 8-bit coefficients
0x21     ``PIT_COEF1``     RW hold  clk       0
0x22     ``PIT_COEF2``     RW hold  clk       0
0x24     ``BUMP_COEF0``    RW hold  clk       0
0x25     ``BUMP_COEF1``    RW hold  clk       0
0x26     ``BUMP_COEF2``    RW hold  clk       0
=======  ================  =======  ========  ==========  ===============================================

Coefficient k = a x (h+1) + b (section 2.4 of the specification) is byte
k mod 4 of register ``*_COEF0`` + k / 4, bits 8 x (k mod 4) + 7 down to
8 x (k mod 4). There are 3 x (h+1) coefficients per kernel (6, 9 or 12 for
``KCOLS`` 3, 5 or 7). Bytes above the last coefficient read 0.

The following table gives the ``STATUS`` bits. Sticky bits are cleared by
writing 1. Each is set at a ``clk`` edge soon after its cause:
``long_turn`` and ``field_overrun`` at the second edge after the one that
samples the sample at the pins, ``step_error`` at the first edge after the
one that samples the start of field that loads ``ARC_STEP``, ``short_row``
at the sixth edge after the one that samples the sample that ends the row,
``drop`` at the second edge after the offer of the record, and
``fifo_full`` at the first edge after the FIFO comes to hold 16 records.

===  ==================  ======  =====================================================
Bit  Name                Access  Set when
===  ==================  ======  =====================================================
0    ``commit_pending``  RO      a commit waits for the next start of field
1    ``short_row``       W1C     a row ends with fewer than ``GRID_COLS`` pixels
2    ``long_turn``       W1C     a turn has more than N samples
3    ``step_error``      W1C     an ``ARC_STEP`` below 1.0 is loaded
4    ``field_overrun``   W1C     a field has more than ``FIELD_TURNS`` turns
5    ``drop``            W1C     a record is dropped
6    ``in_field``        RO      a start of field has been accepted since reset
7    ``fifo_full``       W1C     the event FIFO holds 16 records (metal revision 1)
===  ==================  ======  =====================================================

The event FIFO holds 16 records, 15 in its ring and one in its output
register, only while its stall flag is set, since admission allows more
than nine records ahead only then (specification, section 2.7). Bit 7
therefore shows back-pressure that has filled the FIFO.

Values outside the stated ranges of ``TURN_SAMPLES``, ``FIELD_TURNS`` and
``GRID_COLS`` give unspecified records, ``STATUS`` and ``DROPS`` but never
stop the stream.

3 Register-port protocol
========================

The port follows a four-phase handshake on ``reg_clk``. The host drives
``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``, holds
them until ``reg_ack`` rises, then lowers ``reg_req``. The partition lowers
``reg_ack`` after it sees ``reg_req`` low. ``reg_rdata`` is valid while
``reg_ack`` is high after a read. The next request may start once
``reg_ack`` is low.

Accesses to 0x00 and 0x01 complete in the reg_clk domain, with
``reg_ack`` rising at the edge after the one that samples ``reg_req``
high. Every other access, ``REVISION`` included, crosses to the clk
domain and back. With ``rst_n`` high, ``reg_ack`` of a clk-domain
access rises within four ``reg_clk`` cycles and four ``clk`` cycles after
the edge that samples ``reg_req``. The port samples ``reg_req`` from the
third ``reg_clk`` edge after ``reg_rst_n`` rises, so no acknowledge rises
before the fourth. ``reg_rst_n`` stays low for at least three ``clk``
cycles.

4 Event bus
===========

A record is transferred in each cycle in which ``evt_valid`` and
``evt_ready`` are both high. While ``evt_valid`` is high and ``evt_ready``
is low, ``evt_data`` holds and ``evt_valid`` stays high. ``evt_ready`` may
change in any cycle and is not registered at the pin.

5 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on
one register, memory or port. Where the outcome depends on the order of
events in two clock domains, the order is free and both outcomes are
stated.

============================================  ================================================================
Case                                          Outcome
============================================  ================================================================
Write to a holding register while a field     The holding register changes at once; the field runs on, since
runs                                          active copies change only at a start of field after a commit
Read of a holding register                    Returns the holding value, never the active copy
Commit while a commit is pending              No further effect; the next start of field loads the holding
                                              values it sees then
Commit and start of field in one clk cycle    The commit takes effect at the following start of field, and
                                              ``commit_pending`` stays set meanwhile
Write to a holding register after the         Taken by the start of field only if its clk-domain write comes
commit, before the start of field             before the start of field is accepted; the order is free for a
                                              write that crosses as the start of field arrives
W1C write and a new event on one STATUS bit   The bit stays set (the event wins)
in one cycle
W1C write of ``fifo_full`` and a full FIFO    The bit stays set if the FIFO holds 16 records in the cycle of
                                              the write; a write that crosses as the FIFO leaves 16 finds
                                              either state, so the bit reads 1 or 0 after it (metal
                                              revision 1)
DROPS write and a drop in one cycle           The counter clears; the drop of that cycle is not counted
Access to a clk-domain register with          Not acknowledged while ``rst_n`` is low; completes after the
``rst_n`` low                                 reset ends, against the reset values
``rst_n`` falling during a clk-domain         The access may or may not have taken effect; a write that took
access                                        effect is lost with the reset of the configuration
``reg_rst_n`` falling during an access        ``reg_ack`` falls, the access is abandoned and may or may not
                                              have taken effect; no other register changes, and the written
                                              register holds its old value or the result of the write
Both resets low together during a             The access is abandoned and never acknowledged; once both resets
clk-domain access                             end, every clk-domain register holds its reset value until a new
                                              access writes it
Access in the first cycle after either        Completes normally (clk-domain accesses after the crossing)
reset ends
Read of ``REVISION`` with ``rst_n`` low       Not acknowledged while ``rst_n`` is low; completes after the
                                              reset ends and returns 1 (metal revision 1)
Read of ``REVISION`` and either reset         As for any clk-domain access: abandoned if ``reg_rst_n`` falls,
                                              completed normally in the first cycle after either reset ends;
                                              a read that completes returns 1 (metal revision 1)
Write to ``REVISION``                         Acknowledged after the crossing and ignored; ``REVISION`` still
                                              reads 1 (metal revision 1)
``reg_rst_n`` low with ``fifo_full`` set      ``fifo_full`` stays set, unless a clearing write that the reset
                                              abandoned took effect (metal revision 1)
``rst_n`` low with ``fifo_full`` set          ``fifo_full`` clears (metal revision 1)
Start of field within two ``clk`` edges       Ignored, as are all samples until the third edge after
after ``rst_n`` rises                         ``rst_n`` rises; processing starts at the next start of field
Pit and bump records from one window          The pit record is offered first; the bump record counts it as
                                              ahead if it was admitted
Record offered with the FIFO full or beyond   Dropped and counted in ``DROPS``; ``STATUS.drop`` is set; the
the admission limit                           stream never stalls
Record offered while the FIFO holds 16        Dropped and counted in ``DROPS``; ``STATUS.drop`` is set, and
                                              ``fifo_full`` is set too, since the FIFO holds 16 records in
                                              that cycle (metal revision 1)
Record offered in the cycle another leaves    The leaving record still counts as ahead
Bump record dropped with 15 records held      The pit record of the window fills the FIFO to 16 and
                                              ``fifo_full`` is set in the next cycle, unless a record leaves
                                              in the cycle of the drop (metal revision 1)
``evt_ready`` low with ``evt_valid`` high     ``evt_data`` holds; the FIFO's stall flag is set until it empties
Previous-turn write and pair read of one      Never occurs: a sample is written only when no pending read can
word                                          address its word
Row-buffer or noise-state read and write of   Never occurs in one cycle, down to rows of 16 columns
one address
============================================  ================================================================
