.. ------------------------------------------------------------------
.. mutants_m3.rst : run M3, rows 22 and 97 settled
.. ------------------------------------------------------------------

====================================
Run M3: Rows 22 and 97 Settled
====================================

Run M2 left two of the five surviving mutants open. Row 97 had no proof,
and row 22 was described as differing only with ``scan_mode`` at 1. M3
settles both with sequential proofs and counterexample traces under
``formal/``, at commit 97d950f. The sign-off command's mutant check is
unchanged (27 of 30 and 18 of 20 caught in R6).

1 Row 97
========

The mutant writes the even previous-turn bank in idle cycles too
(``smp_take`` stuck at 1 in ``write_even``). In such a cycle it writes
the half of the next sample of the turn, whose word the resampler has
already read ahead for this turn. If the turn goes on, the genuine write
of that sample covers the half before the next turn reads it. If the
turn ends there, the next row uses only previous-turn samples below the
count, and index N comes from the registered turn head. Only with more
than 2,048 samples does the count wrap onto words still needed.

The proof compares the original and the mutated resampler, each fed by
its own copy of ``sample_in`` and ``config_regs``, with the sample pins
and the register accesses free in every cycle. Both banks are modelled
at their full 512 words with free contents, address and controls taken
at the rising edge, and read data defined only in the cycle after a
read. It runs in two parts (SBY, k-induction, depth 2):

- ``row97_banks`` proves, for an arbitrary even half, that a half the
  mutant may hold differently lies at or past the next sample of the
  turn, is the pending genuine write, or is in word 0, and on turns that
  form rows also lies at or past the previous turn's count or in a word
  already read this turn (5.7 s).
- ``row97_resampler`` takes that invariant at the read address and
  proves every output of the resampler equal in every cycle (30.6 s).

The assumptions are the stated ranges of ``TURN_SAMPLES`` (17 to 2,048)
and ``FIELD_TURNS`` (2 to 8,192) at each load of the active registers,
equal power-up registers and odd banks in both copies, and a reset that
is sampled once a cycle. The last one is read from ``reset_sync`` with
``scan_mode`` at 0 and is not proved. ``FIELD_TURNS`` had to be bounded
because the 13-bit turn counter wraps above 8,192.

Three controls end in counterexamples: the even bank taking odd samples
too breaks the bank invariant at step 9 and gives a different
``pix_data`` at step 23, and a pixel taking its earlier previous-turn
sample from the other half of the window differs at step 6 with every
lemma of the output run in place.

2 Row 22
========

The mutant loads the register bridge's clk-side strobe ``acc_valid``
from its request logic at every clk edge, also in reset. M2 stated that
it differs only with ``scan_mode`` at 1. That was wrong. On the register
port cut (both reset synchronizers, ``reg_bridge`` with its
synchronizers and ``config_regs``), with free clocks in the ratio of 90
and 25 MHz and free resets, SBY found a difference with ``scan_mode`` at
0 at step 41 in a bounded check (1,053 s, from a copy of the harness
outside the repository). The shortest trace, on the same harness with
fixed clock edges and the host held to the four-phase protocol, is::

    read of STATUS, rdata_hold captures 0x2, acknowledge enters the reg_clk synchronizer
    rst_n pulse, the read repeats, strobe at the clk edge after release
    second rst_n pulse: original strobe clears, mutant strobe stays high
    mutant loads rdata_hold with the reset value 0x0 while in reset
    stale acknowledge completes the read: reg_rdata 0x2 (original), 0x0 (mutant)

The interface document allows both outcomes, since a clk-domain access
that ``rst_n`` cuts may or may not take effect, and a read that completes
after the reset may return the reset values. No test written from the
specification can therefore tell the two apart, and the row stays a
survivor with that reason. ``make mutant-witnesses`` reruns this trace
(7.1 s) and the ``scan_mode`` 1 trace (6.6 s), and each must end in a
difference. With the original on both sides the first run ends without
one, so it is seen to fail. The control ``control22_port`` (strobe held
through reset) differs at step 26.

3 Result
========

The following table gives the five survivors after M3.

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

``make mutant-proofs`` passed with every proof ok in 7 minutes 7
seconds, ``make mutant-controls`` in 6 minutes 25 seconds with every
control a counterexample, and ``make mutant-witnesses`` in 15 seconds.
None of these runs in CI.
