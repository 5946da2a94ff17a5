==================================================
R92: mutant draws on the functional repairs' bench
==================================================

The default draw and three more ran on the RTL and bench of the functional repairs (54403eb, with the same RTL, model and bench as release 3.0), each in its own folder:

.. code-block:: text

   signoff run signoff/mookaite_chip.toml --only lock,design,rebuilt,bench,mutants,coverage --out build/signoff/verify -j 4
   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 2 --out build/signoff/mutants_seed2 -j 3
   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 3 --out build/signoff/mutants_seed3 -j 3
   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --seed 4 --out build/signoff/mutants_seed4 -j 3

Every draw passed its bars (26 of 30 and 14 of 20):

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control logic
     - survivors
   * - default
     - 29 of 30
     - 20 of 20
     - ``edge_vote.v:84`` ``vote3`` never reset (link 0)
   * - ``--seed 2``
     - 29 of 30
     - 19 of 20
     - ``ring_reset_control.v:108``: ``!serve_link`` inverted (ring 3); ``!output_reset_request`` stuck at 0 (ring 1, control)
   * - ``--seed 3``
     - 27 of 30
     - 17 of 20
     - ``echo_canceller.v:114`` a group sum never reset; ``synchronizer.v:14`` the arbiter's hold synchronizer never reset; ``cdr.v:17`` ``last_sample`` never reset; ``register_file.v:224`` ``link_clear`` stuck at 0 in a counter's clear (control); ``frame_gearbox.v:125`` ``good_frames`` left at 8 after lock (link 3, control); ``ring_reset_control.v:108`` the link term stuck at 1 (ring 3, control)
   * - ``--seed 4``
     - 27 of 30
     - 20 of 20
     - ``ring_reset_control.v:90`` ``output_reset_done`` stuck at 1 after ``SETTLE`` (ring 0); ``clock_gate.v:8`` a test enable inverted at a gate's SCE pin; ``link.v:72`` ``lock_lost_delay`` never reset (link 2)

The default draw's survivor is R67's: ``vote3`` reloads its reset value while the reset synchronizer still holds the domain, so no port sees it.
The registers never reset (seed 3's three and seed 4's ``lock_lost_delay``) and the inverted test enable belong with the survivors of that kind in R67's record, which no run of the bench's length reaches; they were not worked through again for this bench.
The survivors in the ring reset control's handshake, the counter clear and the gearbox's count after lock are reachable from the ports: a link software reset that meets an output-path reset's handshake, and a hunt after a loss of lock whose first frames all pass, would show them.
R95 adds those cases to the bench.
