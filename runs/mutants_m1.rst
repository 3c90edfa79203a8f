.. ------------------------------------------------------------------
.. mutants_m1.rst : run M1, mutants on the RTL
.. ------------------------------------------------------------------

==========================
Run M1: Mutants on the RTL
==========================

The sign-off command drew 30 mutants over all modules and 20 in control
logic and ran the eight bench runs on each. Both bars passed in 192 s
(4 cores). Six mutants survived.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 192 s

The following table gives each survivor and what followed.

=====================================================  =========================================================
Survivor                                               Outcome
=====================================================  =========================================================
``u_reg_rst_sync`` bypass (``scan_mode`` stuck at 1)   New check: no ``reg_ack`` before the fourth ``reg_clk``
                                                       edge after ``reg_rst_n`` rises. The mutant now fails
                                                       ``rst_reg`` (acknowledge at edge 3).
FIFO entry clock gate, clock inverted                  Open. The entry is written half a cycle early, and no
                                                       entry is read at the edge it is written, so the pins show
                                                       no difference in a zero-delay simulation.
``row_window`` read request condition inverted         Open. The extra reads return data that is never used.
``reg_bridge.acc_valid`` without reset                 Open. A pending access pulse cannot write a register held
                                                       in reset.
``resampler`` even-bank write enable ignores           Open. The extra write lands in a word whose previous-turn
``smp_take``                                           samples were already read, and is overwritten by the next
                                                       sample.
``threshold.valid12`` stuck at 1                       Open. The polarity flags are loaded without a window, and
                                                       the record stage ignores them.
=====================================================  =========================================================

The five open survivors change nothing at the pins in the cases above by
the reasoning given; none was proved equivalent, and each stays listed as
a weakness of the bench.
