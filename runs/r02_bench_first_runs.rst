=====================================
R02: first runs of the top-level bench
=====================================

The nine bench runs were first run on the complete RTL in Verilator, then under sign-off's bench check.
Six passed at once, and the three failures each led to a change.

.. list-table::
   :header-rows: 1

   * - run
     - first result
     - cause
     - fix
   * - ``ppm``
     - link 3 at -2 ppm: ``LOCK_LOSS[3]`` 1, ``CORRECTED[3]`` 3, one line of three delivered
     - the phase detector read zero with the edges on the sampling class, so the loop rested half a bit off and took one bit twice when the edges drifted through the picked sample
     - a nudge that steps the phase later in that state, without an integral step (specification, section Phase loop)
   * - ``frame_lock``
     - a cut line of 42 words where 43 were sent before the loss of lock
     - the loss-of-lock pulse reached the writer two cycles before the decoder's last word
     - the pulse is delayed by the decoder's two cycles in ``link``
   * - ``alignment``
     - ``OVERFLOW[3]`` 1 at the 23.7 us line period that the specification gave as the limit
     - the specification left out 0.15 us of decode, commit and pointer-crossing latency; bisection found the limit at 1,372 words (23.85 us)
     - the specification's limit is now 23.9 us for two aligned lines and 25.7 us for longer runs, and the bench holds the design to it

Under sign-off the ``spi`` and ``backchannel`` runs then failed on every seed while they passed in the project's own build.
Sign-off starts every variable at a random value, and the stimulus package's sample-flip rates and the front-end model's start flag had no initial value.
Both now have one.

A first version of the phase-loop nudge also stepped ``F``, and it held ``F`` near its limit of 255 after the ``spi`` run's 300,000 ppm of random samples, so the links never relocked.
The nudge now leaves ``F`` alone.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 52 s

The workload run gives ``FIGURE output_mpix_per_s 172.1``, which is the cameras' offered load at a 30 us line period, not the bus's limit.
Not checked by the bench: counter saturation at 65,535, same-cycle meetings of a register write and a hardware update (they cannot be timed from the pins), ``spi_miso`` released while ``spi_cs_n`` is high, and the bus lag behind ``out_fwd_clk`` (zero-delay simulation).

Mutants
=======

The first mutants run caught 21 of 30 mutants over all modules (70%, against 85%) and 19 of 20 in control logic.
Each survivor was answered with a directed check derived from the specification, in two new runs (``echo``, which compares the DAC codes with the specification's pipelined tap sum, and ``round_robin``, which checks the order in which waiting links are served) and in the existing runs.
The second run caught 28 of 30 (93%) and 20 of 20 in control logic.
The two survivors change nothing that any output shows in functional mode: an extra read of an SRAM whose data no output uses, and the test clock input of the word-clock mux.
