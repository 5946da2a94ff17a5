===================================================
R95: mutant draws after the bench's new reset cases
===================================================

R92's draws left survivors in the ring reset control's handshake, a counter clear and the gearbox's count after lock, which ports can reach.
The bench gained these cases, each in an existing run, and ``rtl/`` is unchanged:

* An output-path reset, then link software resets of all four links written after every ring's acknowledge (run ``alignment``), and an output-path reset written after one ring's acknowledge of its own link reset, with ``out_clk`` stopped just after it (run ``resets``), which the interface's row for a link reset that meets an output-path reset's handshake states.
* Each link takes an uncorrectable word before its link reset, and ``UNCORRECTABLE`` must read 0 after the reset like ``CORRECTED`` (run ``resets``).
* A short hunt after a loss of lock whose first frames pass (run ``frame_lock``).
* Links in step in test mode (run ``test_clock``): after a pulse of ``rst_n`` between two ``out_clk`` edges, each link's ``CDR_FREQ`` must match link 0's, which reaches the edge vote's ``vote3`` reset that R67 and R92 held out of reach.

The four draws then ran on the merged bench (2fe300a), each with 3 jobs and its own folder, the default draw with coverage:

.. code-block:: text

   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants,coverage --out build/signoff/m1 -j 3
   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 2 --out build/signoff/m2 -j 3
   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 3 --out build/signoff/m3 -j 3
   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 4 --out build/signoff/m4 -j 3

.. list-table::
   :header-rows: 1

   * - draw
     - R92 all / control
     - R95 all / control
     - survivors in R95
   * - default
     - 29 / 20
     - 30 / 20
     - none
   * - ``--seed 2``
     - 29 / 19
     - 30 / 20
     - none
   * - ``--seed 3``
     - 27 / 17
     - 27 / 20
     - ``echo_canceller.v:114`` a group sum never reset; ``synchronizer.v:14`` the arbiter's hold synchronizer never reset; ``phase_loop.v:44`` bit 2 of ``vote0`` stuck at 1 in ``vote0 < vote2`` (link 2)
   * - ``--seed 4``
     - 27 / 20
     - 28 / 20
     - ``clock_gate.v:8`` a test enable inverted at a gate's SCE pin; ``link.v:72`` ``lock_lost_delay`` never reset (link 2)

Coverage is 99.46% of lines and 98.37% of branches, and every run of the bench passes.
Every survivor in control logic is killed.
The survivors left are registers that are never reset, of the kind that R67 explains, a test enable at a gate's SCE pin, which only scan shift exercises, and one comparison bit of link 2's phase loop.
``cdr.v:17``, a survivor of R92's ``--seed 3`` draw, is caught in R95, and ``phase_loop.v:44`` is a new survivor there, since the bench's stimulus around the link resets changed; it was not worked through.
The bench in R95 is newer than the one that R90's sign-off run judged; neither layout nor RTL changed.
