=================================================
R103: bench cases for R102's gearbox survivors
=================================================

R102's draws left two control mutants of the gearbox's hunt count alive, and R95's ``--seed 3`` draw left one comparison bit of link 2's phase loop.
The bench gained three cases, each in an existing run, and ``rtl/`` is unchanged:

* Hunts with a failing frame (run ``frame_lock``), two cases of 18 hunts on every link.
  A loss of lock keeps the alignment, so each hunt starts on a frame boundary with two passing frames A and B.
  The wire then steps back one bit inside the third frame, whose bit 33 is 1, so that window fails wherever the repeated bit lies.
  Lock must come on the 16th frame after the failing one, a one-word line that the writer never sees, and the first frame delivered is a blanking word with a single bit error.
  In the first case the frame after the failure repeats B (links 2 and 3 send other data with B's signature), and in the second the 2nd and 3rd frames after it repeat A and B.
  Each hunt is checked against the reference gearbox, and the run checks the entries, ``LOCK_LOSS`` and ``CORRECTED`` of 18, ``UNCORRECTABLE`` of 0 and ``STATUS``.
* Quarter-bit steps on words without data (run ``alignment``, links in step).
  Frames without data hold two to four edges, so the class votes are counts of one or two against none.
  Eight steps of a quarter bit at 0 ppm, four each way, move the edges by one class, and 40 cycles after each step ``CDR_FREQ`` must read alike on every link.

A failing frame takes 36 bits and a passing one 35, so the bits held when the failing frame is checked drop by one from each hunt to the next.
They lie between 36 and 53, and 18 hunts meet every level.
The level matters for ``frame_gearbox.v:132``, which inverts bit 1 of ``good_frames``' next value in every cycle (the output of the ``$mux`` that sign-off mutates).
Its count comes out right when frames are checked two cycles apart, which is the case in a run of passing frames.
A failing frame checked at 36 bits held leaves three cycles to the next check, which then sees a count of 2 instead of 0, and lock comes two frames early.
With B repeated after the failure the lock comes one frame early.
The first frame that the writer then receives has frame valid set, with no low word since the loss, so the writer skips it and the first case cannot show the mutant.
The second case does.

Each mutant was applied to its own link instance in a copy of ``rtl/`` under the build folder, and the bench was built and run as sign-off builds it (Verilator, ``+verilator+seed+1``):

.. list-table::
   :header-rows: 1

   * - mutant
     - first failure
   * - ``frame_gearbox.v:69``, ``first_passing`` stuck at 0, link 0 (``--seed 3``)
     - ``BENCH FAIL frame_lock: 7 errors, first: link 0 epoch 4: link 0: bus ended after 0 words, expected 34; next expected line tag link 0 start 1 error 0 number 0 words 32``, then ``first frame after a failing frame: CORRECTED[0] 0, expected 18, one after each lock``
   * - ``frame_gearbox.v:132``, bit 1 of ``good_frames``' next value inverted, link 3 (``--seed 2``)
     - ``BENCH FAIL frame_lock: 4 errors, first: link 3 epoch 5: link 3 word 0: got line tag link 3 start 1 error 0 number 0 words 1, expected line tag link 3 start 1 error 0 number 0 words 32``, then ``frames after a failing frame: 2 lines of link 3, expected the last frame's one``
   * - the same, on link 0
     - ``link 0 epoch 5: link 0 word 0: got line tag link 0 start 1 error 0 number 0 words 1, expected line tag link 0 start 1 error 0 number 0 words 32``
   * - ``phase_loop.v:44``, bit 2 of ``vote0`` stuck at 1 in ``vote0 < vote2``, link 2 (``--seed 3``)
     - ``BENCH FAIL alignment: 5 errors, first: links in step, quarter-bit step 2: CDR_FREQ[2] 0x0001, link 0 0xfff3 with the same samples``

A first attempt at ``phase_loop.v:44`` sent words without data at +300 ppm for 2,000 cycles and compared the frozen ``F``, which read -21 on every link with the mutant too.
The mutated comparison changes single corrections, and ``F`` returns to the drift's value, so a link differs only for a few hundred cycles after a correction that it missed.
The quarter-bit steps force such corrections on few edges.
A side-by-side simulation of two CDRs on the same stimulus caught the mutant in 4 to 6 of the 8 steps at every starting phase tried (0.1 to 0.9 of a bit).

The two draws then ran on the branch (f79882c), each with 3 jobs and its own folder:

.. code-block:: text

   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 2 --out build/signoff/m2 -j 3
   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 3 --out build/signoff/m3 -j 3

.. list-table::
   :header-rows: 1

   * - draw
     - R102 all / control
     - R103 all / control
     - survivors in R103
   * - ``--seed 2``
     - 30 / 19
     - 30 / 20
     - none
   * - ``--seed 3``
     - 27 / 19
     - 28 / 20
     - ``echo_canceller.v:114`` a group sum never reset; ``synchronizer.v:14`` the arbiter's hold synchronizer never reset

Every survivor in control logic is killed.
The two left are registers that are never reset, of the kind that R67 explains.
The bench passes every run with no mutant (17 of 17 items), and the unit benches pass (10 of 10).

.. list-table::
   :header-rows: 1

   * - run
     - simulated before
     - simulated after
     - wall before (s)
     - wall after (s)
   * - ``frame_lock``
     - 472 us
     - 668 us
     - 0.68
     - 0.94
   * - ``alignment``
     - 487 us
     - 635 us
     - 0.70
     - 0.93
   * - all 12 runs
     - 6.36 ms
     - 6.70 ms
     - 9.3
     - 9.6

The wall times are those in sign-off's run logs, and the total is its ``rtl_simulation_s`` figure.

The default draw and ``--seed 4`` were not run again, nor coverage, and the layout flow was not run.
The lock check had no lock folder beside the working copy and reported nothing compared; no locked file changed.

After a loss of lock the writer skips frame-valid words until it has seen frame valid low, as the specification's Line buffer section states, while the reference model starts a frame at the first such word after the loss (and its unit bench checks that).
No bench case relocks inside a frame, so the two never meet in a run; the model's rule is left as it is.
