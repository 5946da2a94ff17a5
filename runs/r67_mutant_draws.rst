================================================
R67: mutant draws on revision 3.0's RTL
================================================

Four mutant draws ran on the RTL of revision 3.0 with the bench of e076503, each with 4 jobs and its own folder:

.. code-block:: text

   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --out build/signoff/mutants_s1_before -j 4
   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 2 --out build/signoff/mutants_s2_before -j 4
   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 3 --out build/signoff/mutants_s3_before -j 4
   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 4 --out build/signoff/mutants_s4_before -j 4

The default draw and ``--seed 2`` passed, ``--seed 3`` and ``--seed 4`` failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 420 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  mutants      1 of 2 items passed, 444 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Most survivors sat in one link and changed only that link's loop state, reset timing or a rare ring state, which the bench never compared to the cycle.
The bench gained these cases, each in an existing run, and rtl/ is unchanged:

* Links in step (run ``alignment``, at its end).
  With the same phase, offset and words on all four links, every link must hold the same ``F`` and drive the same back-channel and DAC codes.
  The lines are held at 0 while the four ``CDR_FREQ`` registers are read, so that ``F`` stands still, after ``rst_n``, after a link reset of all four links with frame syncs on all four, at 3,000 ppm and at 3,700 ppm, where ``F`` must stand at its limit of -255.
  The back-channel and DAC codes are compared every cycle from the link resets on.
  After the link resets, a line of 8 words and a line of 1,023 pixel words fill the ring exactly, with the last pixel words at ring addresses 1,024 to 1,031, and a line of 1,100 words then overflows inside the line (``OVERFLOW`` 1 on every link).
* Hunt after a loss of lock (run ``frame_lock``): 4 failing frames, 15 good ones and a failing one, which must slip the alignment and not give lock (``LOCK_LOSS`` 1 on every link).
* A double error in the last pixel word of a line, whose line tag must carry the error (run ``bit_errors``).
* The link-reset meeting with the end of a control frame (run ``backchannel``).
  The ``SOFT_RESET`` write's last edge is placed 3 and 2 cycles ahead of the auto-clear meeting's, so that the link is held from the frame's last cycle (no done) and from the cycle after it (done).
* Test mode entered with state kept (run ``test_clock``).
  A done bit set in functional operation holds ``irq`` high, ``test_mode`` rises, a test-mode SPI write clears the bit, and ``irq`` must fall at a rising edge of ``out_clk``.

The same four draws then ran on e872deb into ``build/signoff/mutants_s1`` to ``mutants_s4``, with the commands above less the ``_before``.
The ``--seed 4`` draw ran on that bench before its last comment was reworded, and a first pass of the other three on d73d21e, which lacks the freeze at 3,000 ppm, gave the same figures.

.. list-table:: Caught, all modules / control logic
   :header-rows: 1

   * - draw
     - e076503
     - e872deb
   * - default
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - ``--seed 2``
     - 26 of 30 / 18 of 20
     - 29 of 30 / 20 of 20
   * - ``--seed 3``
     - 25 of 30 / 16 of 20
     - 27 of 30 / 18 of 20
   * - ``--seed 4``
     - 23 of 30 / 14 of 20
     - 27 of 30 / 18 of 20

Survivors
=========

Numbers are those of each draw's ``mutants.csv``, and a ``c`` marks the control draw.

.. list-table:: Default draw
   :header-rows: 1

   * - mutant
     - module
     - change
     - fate
   * - 12
     - ``mookaite_core`` (``u_ram1_high``)
     - ``read_address[19]`` stuck at 1 in the read enable
     - survives, see below

.. list-table:: ``--seed 2``
   :header-rows: 1

   * - mutant
     - module
     - change
     - fate
   * - 3
     - ``ring_reset_control`` (ring 3)
     - ``!serve_link`` inverted in the exit term of ``DONE``, for ``serve_link``
     - survives, see below
   * - 9
     - ``cdr`` (link 3)
     - ``sample_word`` never reset
     - caught by ``alignment``, ``F`` after ``rst_n``
   * - 21
     - ``clock_mux`` (``u_word_clock_mux``)
     - test clock input inverted
     - caught by ``test_clock``, ``irq`` fell with ``out_clk`` low
   * - 26
     - ``phase_loop`` (link 3)
     - bit 0 of ``FREQUENCY_MIN`` inverted
     - caught by ``alignment``, ``F`` -256 at 3,700 ppm
   * - 90 c
     - ``ring_reset_control`` (ring 3)
     - request condition of ``IDLE`` stuck at 0 for ``link_clear``
     - caught by ``alignment``, back-channel of link 3 differs after the link resets
   * - 109 c
     - ``ring_reset_control`` (ring 0)
     - request condition of ``IDLE`` inverted for ``link_clear``
     - caught by ``alignment`` as 90, and by the link-reset meeting in ``backchannel``

.. list-table:: ``--seed 3``
   :header-rows: 1

   * - mutant
     - module
     - change
     - fate
   * - 1
     - ``phase_loop`` (link 3)
     - ``frequency_wide[6]`` stuck at 1 in ``phase_hold``
     - caught by ``alignment``, ``F`` after ``rst_n``
   * - 3
     - ``edge_vote`` (link 2)
     - ``partial_parity`` stuck at 1 for ``vote0``
     - caught by ``alignment``, ``F`` after ``rst_n``
   * - 9
     - ``echo_canceller`` (link 0)
     - ``g_group[1].sum`` never reset
     - survives, see below
   * - 10
     - ``synchronizer`` (``u_output_arbiter.u_hold_sync``)
     - ``stages`` never reset
     - survives, see below
   * - 17
     - ``cdr`` (link 1)
     - ``last_sample`` never reset
     - survives, see below
   * - 95 c
     - ``line_writer`` (link 1)
     - ``drop_line`` stuck at 0 for ``line_active``
     - caught by ``alignment``, the line that overflows inside is committed in part
   * - 98 c
     - ``frame_gearbox`` (link 1)
     - ``clock_good`` stuck at 1 for ``locked`` in hunt
     - caught by ``frame_lock``, the false lock delivers a line that the camera did not send
   * - 106 c
     - ``ring_reset_control`` (ring 3)
     - link term of the ``DONE`` exit stuck at 1, for ``serve_link``
     - survives, see below
   * - 109 c
     - ``frame_gearbox`` (link 1)
     - ``good_frames`` cleared to 1 by a link reset
     - survives, see below

.. list-table:: ``--seed 4``
   :header-rows: 1

   * - mutant
     - module
     - change
     - fate
   * - 2
     - ``line_writer`` (link 1)
     - ``write_pointer[3]`` stuck at 1 in ``used``
     - caught by ``alignment``, the line of 1,023 pixel words is dropped
   * - 5
     - ``edge_vote`` (link 0)
     - ``partial_count[2]`` stuck at 0 in ``residue0``
     - caught by ``alignment``, ``F`` at 3,000 ppm
   * - 7
     - ``ring_reset_control`` (ring 0)
     - ``output_reset_done`` stuck at 1 in ``SETTLE``
     - survives, see below
   * - 8
     - ``phase_loop`` (link 0)
     - bit 5 of ``FREQUENCY_MIN`` inverted
     - caught by ``alignment``, ``F`` -223 at 3,700 ppm
   * - 15
     - ``backchannel_framer`` (link 0)
     - ``phase`` cleared to 2 by a link reset
     - caught by ``alignment``, back-channel of link 0 differs after the link resets
   * - 16
     - ``link`` (link 2)
     - ``lock_lost_delay`` never reset
     - survives, see below
   * - 30
     - ``edge_vote`` (link 3)
     - ``vote3`` never reset
     - survives, see below
   * - 95 c
     - ``frame_decoder`` (link 0)
     - ``code_valid`` inverted for ``word_error``
     - caught by ``bit_errors``, the line tag lost its error flag
   * - 96 c
     - ``phase_loop`` (link 0)
     - ``frequency_at_min`` stuck at 0 in ``frequency_late``
     - caught by ``alignment``, ``F`` wrapped to +239 at 3,700 ppm
   * - 99 c
     - ``line_writer`` (link 3)
     - ``clear`` stuck at 0 for ``ram_address``
     - survives, see below
   * - 101 c
     - ``register_file``
     - ``g_link[3].byte_write`` never reset
     - survives, see below
   * - 108 c
     - ``ring_reset_control`` (ring 0)
     - ``state[2]`` stuck at 1 while ``IDLE`` has no request
     - caught by ``alignment``, back-channel of link 0 differs after the link resets
   * - 110 c
     - ``register_file``
     - clear condition of ``OVERFLOW[1]`` inverted
     - caught by ``alignment``, ``OVERFLOW[1]`` 0

Survivors left
--------------

Six lost resets survive because the register is loaded during the reset itself.
``word_rst_n`` and ``out_rst_n`` stay low for the first two rising edges of their clocks after ``rst_n`` rises, and in those edges each of these registers takes a value computed only from registers that the reset holds, which is its reset value:

* ``g_group[1].sum`` of link 0 (3-9) takes group 2's sum plus taps 5 to 8, all 0.
* ``u_hold_sync.stages`` (3-10) shift in ``hold_request``, which is 0.
* ``last_sample`` of link 1 (3-17) takes ``sample_word[69]``, which is 0.
* ``lock_lost_delay`` of link 2 (4-16) shifts in ``lock_lost``, 0 for both edges.
* ``vote3`` of link 3 (4-30) takes a residue total of ``partial_count``, which is 0.
* ``g_link[3].byte_write`` (4-101) takes ``byte_accept``, which needs an access while ``request_synchronized`` and ``acknowledge_toggle`` are both reset.

In test mode ``rst_n`` resets these registers directly, so only a test-mode pulse of ``rst_n`` that spans no rising edge of ``out_clk`` could leave an old value.
No run gives such a pulse, and this is a weakness for 4-101, where a ``BC_TX`` write accepted in the cycle before that pulse would still send a control byte of 0 after it.
R68 adds that pulse to the ``test_clock`` run, swept over the cycles after a ``BC_TX`` write to each link, and catches 4-101 there.

The others:

* 1-12 adds a read of ``u_ram1_high`` at every read of the low half of link 1's ring.
  The line reader selects the high data three cycles after a high read, in step with ``read_pointer[9]``, and no other read of the ring comes between a header's read ahead and its tag slot, so the extra data is never selected.
* 2-3 and 3-106 clear ring 3's ``serve_link`` in the first cycle of ``DONE`` instead of the next.
  ``link_reset_request`` is still high in that cycle and low in the next, because the done pulse has cleared ``SOFT_RESET[3]``, so the exit from ``DONE`` comes in the same cycle, and ``IDLE`` loads ``serve_link`` again. Neither mutant changes an output.
* 3-109 starts link 1's hunt at a count of 1 after a link reset, which gives lock one frame earlier only if the first 15 frames after the hold pass the clock check with no slip.
  The first bit taken after the hold lies anywhere in the camera's frame (one case in 35 is aligned), and the bench cannot place the end of the hold to the bit. Even then, the extra frame is idle data unless a camera frame starts within 16 frames of the hold's end.
* 4-7 pulses ring 0's ``output_reset_done`` in ``SETTLE`` of a link-only handshake.
  It counts only while an output-path reset waits, and ring 0 still serves that reset when it returns to ``IDLE``, so ``SOFT_RESET[4]`` clears about five cycles early and every ring is still emptied. An SPI read cannot be aimed at those five cycles.
* 4-99 moves link 3's ``ram_address`` while a link clear holds ``ram_write`` low.
  Every cycle that raises ``ram_write`` loads ``ram_address`` as well, so the moved address reaches the macro only while it is idle.

Bench time
==========

The new cases add 199 us of simulated time to ``alignment`` (271 to 470 us), about 40 us to ``backchannel``, 38 us to ``frame_lock``, 10 us to ``test_clock`` and 6 us to ``bit_errors``.
Run one after another from the same build (``build/timing``, two passes each), the twelve runs took 3.3 s of processor time at e076503 and 3.7 s at e872deb.
The machine was shared with other work while the draws ran, so the bench check's own logs of the default draw vary with the load: 17.0 s at e076503 (``mutants_s1_before``) and 4.0 s at e872deb (``mutants_s1``), against the 18 s of ``design.json`` and the 40 s that sign-off allows.

Coverage on e872deb:

.. code-block:: text

   signoff run signoff/mookaite_chip.toml --only lock,design,bench,coverage --out build/signoff/coverage -j 4

   PASS  bench        17 of 17 items passed, 422 s
   PASS  coverage     3 of 3 items passed, 425 s

Lines are 99.2% covered (877 of 884) and branches 98.3% (350 of 356), against 99.2% and 98.0% on release 2.1 (R59).

Not run: ``gatesim`` on the new cases, so the links-in-step comparisons and the test-mode entry have not been seen from random register starts on a netlist.
The RTL from an all-ones start loses the first SPI frame after power-up, as it did before in ``spi``, so the test-mode case reads ``CHIP_ID`` first.
The front-end model has no edge jitter, which leaves the edge vote's counts tested mostly on words with one edge class, and 4-5 is caught only through ``F`` at 3,000 ppm.
