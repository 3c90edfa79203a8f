.. ------------------------------------------------------------------
.. README.rst : revision D, patch of the memory clocks
.. ------------------------------------------------------------------

=====================================
Revision D: Memory Clock Patch
=====================================

1 The change
============

The kit memory's view charges 13.8 pJ on every edge of each clock pin,
whether or not its port is selected. Revision D stops the clock of
every port edge that does no access. The eight single-port memories
(``u_row0`` to ``u_row5``, ``u_noise0``, ``u_noise1``) get no clock on
port 1, which they never use, and port 0 of each gets its clock through
a ``clock_gate`` enabled by ``p0_en``, the register that also drives
``csb0``. Both ports of ``u_prev_even`` and ``u_prev_odd`` keep the free
clock. Function, latency, ports and registers are those of metal
revision 1.

rtl/ stays as released. ``make revd-src`` copies metal revision 1's
patched RTL (``build/m1/src/rtl``) to ``build/revd/src/rtl`` and applies
every ``*.patch`` here in sorted order with ``patch -p1``. The bench,
model and cases are metal revision 1's copy, unchanged, as the design
file ``design_revd.json`` names them.

2 Patch
=======

``rtl.patch`` changes two files, as the following table gives.

======================  ==============================================================
File                    Change
======================  ==============================================================
``sram_512x32.v``       Parameters ``PORT1_USED`` (default 1) and ``PORT0_GATED``
                        (default 0), and the input ``test_enable``. An unused port 1
                        has ``clk1`` tied low, ``csb1`` high and ``addr1`` at 0. A
                        gated port 0 takes ``clk0`` from ``clock_gate`` with
                        ``enable`` = ``p0_en`` and ``test_enable`` from the port.
``defect_detector.v``   The eight single-port memories are instantiated with
                        ``PORT1_USED`` 0 and ``PORT0_GATED`` 1, and every memory
                        takes ``scan_mode`` as ``test_enable``.
======================  ==============================================================

3 Timing of the gate
====================

``p0_en`` changes at a rising edge of ``clk`` and holds the select of
the next edge. The gate's latch is open while ``clk`` is low, so it
holds that select across the edge, and a passed cycle keeps its falling
edge. A read issued at edge n gives data after the falling edge of that
cycle, which the unit captures at edge n+1 in the cycle flagged by its
``read_pending`` register. No unit reads a memory output at a later
edge, where a stopped port's output is not defined by the memory's
model. In ``shift`` the gate is open through ``scan_mode``.

The property that a selected port always sees its edge is proved on the
wrapper (``formal/memory_gate.sby``, target ``revd-gate-proof``), and a
copy whose gate takes ``p0_we`` as its enable ends in a counterexample.
