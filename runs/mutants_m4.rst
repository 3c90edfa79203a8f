.. ------------------------------------------------------------------
.. mutants_m4.rst : run M4, mutants on metal revision 1
.. ------------------------------------------------------------------

========================================
Run M4: Mutants on Metal Revision 1
========================================

M4 ran the sign-off command's bench, coverage and mutant checks on the
patched copy of metal revision 1 (``STATUS`` bit 7 ``fifo_full`` and
``REVISION`` at 0x02), built by ``make m1-src`` from the patches of
``eco/m1/`` on the working tree at 5297a47, before they were committed.
The bench had its twelve runs, the release 1.1 nine with the changed
values of ``eco/m1/README.rst`` section 4 and the new ``fifo_full``,
``fifo_full_resets`` and ``revision``. The bars are those of release 1.1,
26 of 30 and 14 of 20.

1 Result
========

Every check passed, with 27 of 30 and 18 of 20 mutants caught, as in
R6. The following table gives the figures.

==========  ================================================  =========
Check       Result                                            Time
==========  ================================================  =========
bench       16 of 16 items, 1.77 s of simulation              74 s
coverage    lines 100 % (657 of 657), branches 98.97 %        75 s
            (289 of 292)
mutants     27 of 30 caught, 1 proved equivalent; 18 of 20    264 s
            caught, 1 proved equivalent, 1 set aside
==========  ================================================  =========

The three branches not reached are the ``scan_mode`` arm of
``reset_sync`` and the magnitude saturation of both kernels in
``threshold``, none of them touched by the change. The whole command took 4 minutes 25 seconds on
4 cores.

.. code-block:: text

   make m1-src
   signoff run signoff/defect_detector_a1.toml --only lock,design,bench,coverage,mutants \
       --out build/signoff/m1-function -j 4

   PASS  bench        16 of 16 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 264 s

This is the command of ``make m1-function`` with ``-j 4`` added.

2 Survivors
===========

The five survivors are the rows of runs M1 to M3, in units that the
change leaves as they were. No new test was written for them. The
following table gives them with their standing outcome.

====  ===========================================  ==========================================
Row   Change                                       Outcome
====  ===========================================  ==========================================
10    FIFO entry 8's clock gate inverted           Proved to change no output (M2)
16    row window's read request term inverted      Proved to change no output (M2)
22    ``acc_valid`` without reset                  Differs only between outcomes that the
                                                   interface allows (M3)
97    even bank written in idle cycles             Proved to change no output of the
                                                   resampler in range (M3)
102   record fields loaded in every cycle          Proved to change no output (M2)
====  ===========================================  ==========================================

The proofs of ``formal/`` were not run again on the patched RTL. Row 10
lies in ``event_fifo``, which gains the output ``fifo_full``. That
output is formed from the pointers and ``evt_valid`` alone, not from the
entries that the mutant loads half a cycle early, but M2's proof covers
the outputs of release 1.1 only.

3 Mutants of the change
=======================

One drawn mutant lies on a line that the change rewrites. Row 23, an
address bit stuck at 1 in the ``STATUS`` read decode, was caught by
``burst``. None lies on the sticky bit, its set or clear, or the
``REVISION`` read. Eight variants of the added logic were therefore
written by hand into a scratch copy of the patched RTL, selected by a
plusarg, and the bench's ``fifo_full``, ``fifo_full_resets``,
``revision``, ``ready_random`` and ``regs`` runs were started on each.
The scratch copy is not kept. The following table gives the outcome.

=======  ===========================================  =================================================
Variant  Change                                       First failure
=======  ===========================================  =================================================
0        none                                         all five runs pass
1        the clearing write wins over the set         ``fifo_full``: keeping writes from offset 50, fills
                                                      seen up to 27, expected 22 apart
2        set with 15 records held                     ``fifo_full``: fifteen records held, STATUS 0xC0
3        bit 7 cleared by a write of bit 6            ``fifo_full``, ``fifo_full_resets`` and ``regs``
4        bit 7 not cleared by ``rst_n``               ``fifo_full_resets``: after rst_n, STATUS 0x80
5        ``REVISION`` answered at 0x03, not 0x02      ``fifo_full_resets``, ``revision`` and ``regs``
6        set only while ``evt_ready`` is low          ``fifo_full``: keeping writes from offset 50
9        bit 7 cleared by a write of 0                ``fifo_full``, ``fifo_full_resets`` and ``regs``
=======  ===========================================  =================================================

In these runs variants 1 and 6 differ from the RTL only in the last
cycle with 16 records, and only the comparison of the two sweeps in ``fifo_full``
finds them. On the RTL the first keeping write is at offset 49 and the
last fill seen at offset 27, 22 apart as the latency of 14 cycles gives.
The patched bench on the unpatched RTL of release 1.1 fails all three
new runs (``eco/m1/README.rst`` section 6).
