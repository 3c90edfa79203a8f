.. ------------------------------------------------------------------
.. signoff_r5.rst : sign-off with the memory pins' gate areas
.. ------------------------------------------------------------------

================================================
R5: Sign-off with the Memory Pins' Gate Areas
================================================

Cause
=====

The kit's LEF of ``sky130_sram_2kbyte_1rw1r_32x512_8`` states no gate
area on its input pins. The flow already repairs antennas against a
run-time copy of that LEF with a gate area of 0.06 um2 on each input pin,
but the sign-off configuration named only the memory, so its antenna
check read the kit's LEF and could not see a long net that ends on a
memory input.

Fix
===

The ``[[macro]]`` entry of ``signoff/defect_detector.toml`` names the
flow's run-time copy of the LEF, so that sign-off and the router's
antenna repair count the same gate areas. The layout is unchanged.

What ran
========

The antenna check alone on R4's routed database with the new entry
found nothing::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    PASS  antenna      1 of 1 items passed, 63 s

R5 then ran the whole sign-off command on the same database (24 minutes
44 seconds), with the figures of ``runs/signoff.csv`` unchanged::

    PASS  antenna      1 of 1 items passed, 116 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS defect_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

Result
======

Every figure equals R4's (setup +0.337 ns, hold +0.124 ns at ff, 157.83
mW). The memory inputs' antenna rule is now checked at sign-off and
holds on the routed layout. The layout was not rebuilt for R5, so
``make signoff`` from a fresh clone has not run with this entry.
