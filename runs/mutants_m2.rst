.. ------------------------------------------------------------------
.. mutants_m2.rst : run M2, the five surviving mutants
.. ------------------------------------------------------------------

===================================
Run M2: The Five Surviving Mutants
===================================

Runs R1 and R2 left the same five survivors of the sign-off command's
mutant check, which passed its bars (26 of 30 and 14 of 20) in both. Each
survivor was taken up with a new test, a sequential proof or a directed
simulation. The proofs are ``make mutant-proofs`` and ``make
mutant-controls`` (``formal/``). They start from reset, leave reset free
afterwards, hold ``scan_mode`` at 0 and compare every output of the cut in
every cycle.

The following table gives each survivor and its outcome.

====  =====================================  ==========================================================
Row   Change                                 Outcome
====  =====================================  ==========================================================
10    clock of FIFO entry 8's clock gate     Proved to change no output of the event FIFO, on both
      inverted                               clock edges with a model of the latch gate (SBY,
                                             k-induction, 12 s). The entry is loaded half a cycle
                                             early with the same record and is never read in between.
16    row window's read request term         Proved to change no output of the row window and the
      ``pix_valid && group_start``           noise estimator, on both clock edges with a model of the
      inverted                               memory ports and a pixel stream whose column steps by one
                                             or restarts at 0 (SBY, k-induction, 310 s). The mutant
                                             reads each group at the second and third pixel of the
                                             group before and in idle cycles, which is still in time,
                                             and the noise estimator repeats that schedule three
                                             cycles later. With the read request stuck at 0 the window
                                             differs at the seventh rising edge.
22    ``acc_valid`` of the register bridge   Differs only with ``scan_mode`` at 1, where the reset
      without reset                          synchronizers are bypassed and a reset shorter than one
                                             ``clk`` cycle lets the abandoned write land. With
                                             ``scan_mode`` at 0 the strobe falls at the first ``clk``
                                             edge in reset, while the configuration is still held.
                                             The new bench run ``rst_both`` (both resets in every
                                             ``clk`` cycle of an access) passes with and without it.
97    even previous-turn bank written in     Differs at the pins only with ``TURN_SAMPLES`` above
      idle cycles (``smp_take`` stuck at 1)  2,048, outside its stated range, where records are
                                             unspecified (4,094 programmed, turns of 2,056 samples:
                                             112 of 17,206 records differ). Undecided inside the
                                             range. No proof.
102   record fields loaded in every cycle    Proved to change no output. The threshold and record
      (``valid12`` stuck at 1 as their       packer give equal valids, and equal records while valid
      load condition)                        (yosys-abc dprove, 20 s), and the event FIFO gives equal
                                             outputs for records that differ only while invalid (SBY,
                                             k-induction, 20 s).
====  =====================================  ==========================================================

Each proof was seen to fail on a harmful change of the same kind. The
``pit_hit`` flag with its window condition stuck at 1 gives a
counterexample at cycle 2, FIFO entry 8 loaded with the bump record in
place of the pit record gives a different ``evt_data`` at the eleventh
rising edge, and the row window's read request stuck at 0 gives a
different window at the seventh rising edge. The equivalence checker,
which pairs registers, reports the record stage of row 102 as not
equivalent, which is true at that cut (log excerpt in ``tools/logs/``).

The proof of row 16 takes the row window and the noise estimator, whose
reads follow the same schedule three cycles later, with one behavioural
model of the row memories and one of the noise memories at full depth.
It drives the pixel column as the resampler does (0 at a row start, then
up by one for each pixel), which is read from the RTL and not proved.

Row 97 has only a bounded check of the resampler, outside the
repository, which held for its first 18 steps and is not a proof.
``make mutant-proofs`` fails while row 97 has no proof.

The bench run ``rst_both`` was seen to fail on an RTL copy whose
``acc_valid`` holds through reset, and on a copy whose ``req_level`` is
never reset. The directed simulations of rows 16, 22 and 97 ran on
throwaway bench copies with a behavioural model of the memory, which are
not in the repository.

Run M3 (``mutants_m3.rst``) found that row 22 also differs with
``scan_mode`` at 0, between outcomes that the interface allows, and
proved row 97.
