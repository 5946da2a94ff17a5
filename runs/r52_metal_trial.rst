=====================================================================
R52 and R55: metal-only trial on revision 2.0's routed database
=====================================================================

The trial ran ``make metal-trial JOBS=4`` in R49's clone of bff9a8d, on R49's final database as the start, beside R50 and R51.
It is a run record of the metal-only scripts (see Metal-only changes in the specification), not a release.
R55 ran the checks that R52 left out or failed, on R52's database, with the commit that holds this record.

The change
==========

``eco/metal/trial.tcl`` asks for two things: ``REVISION`` bit 0 moved to the tie-high cell of its pair, so that ``REVISION`` reads 0x0201, and a net of at least 300 um with at least a nanosecond of setup slack driven through the nearest spare strong buffer.
The edit stage's own lines (one round, since no antenna or hold command followed):

.. code-block:: text

   eco metal: long_net picks net11457, 300.2 um of wire, setup slack 4.483 ns at the slow corner
   eco metal: REVISION bit 0 reads its tie-hi cell: _65371_/B from u_core.u_register_file.gen_revision\[0\].u_bit.lo to u_core.u_register_file.gen_revision\[0\].u_bit.hi
   eco metal: buffer on net11457 takes spare_44_strong_1 (sg13g2_buf_4), 46.0 um from its place, 120 free before
   eco metal: spare_44_strong_1 drives 8 of the 8 loads of net11457 on spare_44_strong_1_out
   eco metal apply: 1 spares used, 5 nets rerouted, 39703 nets held, 0 router and 0 antenna violations, 0 follow-up commands, 0 cells added, removed, resized or moved, 102 s
   eco metal timing fast: 0 paths through the change, hold no timed path, 0 endpoints under 0.030 ns; design hold 0.033 ns
   eco metal timing slow: 10 paths through the change, setup worst 4.383 ns; design setup 0.560 ns

The five nets routed again, with their pins before and after (``build/metal/trial/edit/change.txt``):

.. list-table::
   :header-rows: 1

   * - net
     - wire after the change
     - change
   * - ``net11457``
     - 46.1 um
     - its eight loads leave it; ``place11458/X`` now drives ``spare_44_strong_1/A`` alone
   * - ``spare_44_strong_1_out``
     - 344.9 um
     - new: ``spare_44_strong_1/X`` drives the eight loads
   * - ``spare_44_low_0``
     - 53.5 um
     - the island's tie-low net loses ``spare_44_strong_1/A``
   * - ``gen_revision[0].u_bit.hi``
     - 5.1 um
     - the read multiplexer's input ``_65371_/B`` joins the tie-high cell
   * - ``gen_revision[0].u_bit.lo``
     - 0.0 um
     - the tie-low cell is left with no load

The fast corner found no hold path through the change because every path through it is a crossing from ``spi_clk`` to ``word_clk``: the chosen net lies on the SPI request address's decode into the register file's read data, which the constraints time by ``set_max_delay`` with a false path for hold (``report_checks -path_delay min -through spare_44_strong_1/X`` gives ``No paths found``, and ``-path_delay max`` gives the path from ``u_spi_slave.request_address[4]`` to ``u_register_file.read_data[0]`` with 7.11 ns of slack at the fast corner).
The trial therefore did not exercise the hold round; a test copy had done so before R48.

Wiring held
===========

.. code-block:: text

   metal compare: 5 nets rerouted (1 new, 4 with other wiring), 39703 nets held with identical wiring, 65 nets without wiring in both
   metal compare: cells added 0, removed 0, resized 0, moved 0
   metal compare: PASS

Every net other than the five has the same wire shapes as at the start. The nets without wiring are port nets that join a pad cell to its bond pad without a routed wire (48), the analog supplies drawn as special wiring (8) and the outputs of the ``REVISION`` tie cells that drive nothing (16); together they are the 72 signal and clock nets of the trial's database with no routed wire, of which the comparison counts 65 without wiring in both databases.

The masks below Metal1 and above Metal5 (R55)
=============================================

``make metal-base-layers`` (R55, 86 s) compares the trial's sealed and filled GDS with revision 2.0's by XOR on every layer and datatype but Metal1 to Metal5 and Via1 to Via4:

.. code-block:: text

   ok    layer 1/0 identical
   ok    layer 1/22 identical
   ok    layer 5/0 identical
   ok    layer 5/22 identical
   ok    layer 6/0 identical
   ...
   ok    layer 134/22 identical
   base layers: 33 layers compared, 31 Metal1 to Metal5 and Via1 to Via4 layers left out, 86 s
   base layers: PASS

Activ, GatPoly and contacts, their fill, the wells and implants, TopMetal1, TopMetal2 and their vias, and the seal ring are the same as revision 2.0's, so a metal-only change of this kind needs new masks for Metal1 to Metal5 and Via1 to Via4 only.
The check was seen to fail on a copy of the trial's GDS with one Activ rectangle added (``eco/metal/faults/base_layer_shape.py``):

.. code-block:: text

   FAIL  layer 1/0 differs over 2.416 um2, first at (1500.185, 1500.000)
   base layers: FAIL (1 layers differ)

Sign-off of the trial
=====================

Each group ran with its own ``--out`` (``build/signoff/metal_trial_GROUP``):

.. list-table::
   :header-rows: 1

   * - group (run)
     - result
     - the tool's lines
   * - frozen (R52)
     - PASS
     - ``PASS  frozen  10 of 10 items passed``: ports, pins, pin_order, outline, placement and base_layers 0 changes; TopMetal1, TopVia1, TopMetal2 and TopVia2 0 changes
   * - goals, with frozen, size, bench and placement (R55)
     - PASS
     - ``PASS  goals  6 of 6 items passed``: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0), 172.1 Mpixel/s (at least 147), die area at its limit
   * - routing (R52)
     - FAIL; OPEN in R55
     - ``6 of 7 items passed``; ``fail top_layer: 60 nets above Metal5``, the command's fault that revision 2.0 carries; R55, with the pending row for the trial's configuration, gives OPEN
   * - antenna (R52)
     - PASS
     - ``PASS  antenna  1 of 1 items passed``
   * - timing (R52)
     - FAIL on parasitics only; OPEN in R55
     - electrical 28 of 28, slack 57 of 57, corners 15 of 15, clocks 15 of 15, constrained 26 of 26, sdc 31 of 31, exceptions 3 of 3 passed; ``fail slow_1p08V_125C: 12 of 39705 loaded nets have no or partial parasitics``, the other command fault, OPEN in R55
   * - decks (R52)
     - PASS
     - ``PASS  drc  3 of 3 items passed, 739 s``; ``PASS  lvs  27 of 27 items passed, 755 s``
   * - faults (R55)
     - PASS
     - ``PASS  faults  13 of 13 items passed, 296 s``: the chip's 11 planted faults and the trial's two, a held wire moved (``metal compare: FAIL``) and an Activ rectangle added (``base layers: FAIL``)

R52 ran before the trial configuration had pending rows, so its routing and timing groups ended in FAIL on the two faults of the command alone; R55 ran ``--only frozen,goals,routing,parasitics`` with the rows (``routing`` and ``parasitics`` OPEN, frozen PASS; its goals could not be judged there, since the locked goals of throughput and die area need the bench and placement), then ``make metal-goals`` (frozen, size, bench, placement and goals, all PASS).

The project's floorplan check on the trial's database with ``REVISION_VALUE=0x0201`` reads the new value and fails, as it should, on the used spare, since it holds the unchanged spare plan of revision 2.0:

.. code-block:: text

   ok    REVISION's tie pairs give 0x0201, the expected 0x0201
   FAIL  spare_44_strong_1/X drives spare_44_strong_1_out, though spare outputs stay open
   FAIL  spare_44_strong_1/A is on net11457, not a tie-low net of island 44
   floorplan check: FAIL (2 problems)

Not run on the trial: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, macros, grid, power, ir, rebuilt and record.
The gate-level bench in particular would read 0x0201 where the bench expects revision 2.0's 0x0200, and ``equiv`` would compare against revision 2.0's synthesized netlist; a released metal revision needs its bench value and a synthesized netlist of its own.
