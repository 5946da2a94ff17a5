=====================================================
R59 to R63: release 2.1's build from a clean clone
=====================================================

R59 is ``make signoff JOBS=8`` in a fresh clone with the specification's lock beside it, an empty build folder and an empty home.
It rebuilt revision 2.0 and signed it off, made release 2.1's change on that final database beside revision 2.0's sign-off, and signed off release 2.1; it ended with exit 0 after 7,014 s.
The clone was made of 97278e6 and fast-forwarded to e433fa6 (``VERSION`` 2.1 and release 2.1's rows of ``runs/signoff.csv``) while the flow was in detailed routing, 35 minutes in and before any sign-off run.
Those two files are read by no flow stage, and both sign-off runs read the fast-forwarded checkout, so the build is that of e433fa6.

Revision 2.0
============

The rebuilt start has R49's figures in every check, and the own checks pass as in R49:

.. code-block:: text

   SIGNOFF OPEN mookaite_chip (not signed off): 30 passed; open: routing, parasitics; not applicable: frozen, levels
   floorplan check: PASS
   4830 scan flops shift through four chains whose lengths differ by at most 1, 120 spare flops left out
   word_clk slow: 4089 sinks, insertion 2.359 ns, skew 0.330 ns, derated spread 0.558 ns

The change
==========

The edit took the same 23 spares, made the same connections and routed the same 70 nets as R57 (its lists of used spares and rerouted nets are identical), in three rounds of 282, 196 and 169 s, against 768, 720 and 155 s in R57 before the route was ended after 20 passes.
Its timing through the change at both corners and in all three modes equals R57's:

.. code-block:: text

   eco metal apply: 23 spares used, 70 nets rerouted, 39660 nets held, 0 router and 0 antenna violations, 0 follow-up commands, 0 cells added, removed, resized or moved, 169 s
   eco metal timing fast capture: 438 setup and 396 hold paths through the change, setup 4.383 ns, hold 0.164 ns, 0 endpoints under 0.030 ns of hold; design setup 4.212 ns, hold 0.033 ns
   eco metal timing slow func: 800 setup and 437 hold paths through the change, setup 1.096 ns, hold 0.484 ns, 0 endpoints under 0.000 ns of hold; design setup 0.560 ns, hold 0.041 ns
   metal compare: 70 nets rerouted (23 new, 47 with other wiring), 39660 nets held with identical wiring, 65 nets without wiring in both
   metal compare: cells added 0, removed 0, resized 0, moved 0
   base layers: 33 layers compared, 31 Metal1 to Metal5 and Via1 to Via4 layers left out, of whose masks Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5 change, 222 s
   base layers: PASS

Release 2.1's sign-off
======================

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 230 s
   PASS  frozen       10 of 10 items passed, 202 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       16 of 16 items passed, 529 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN mookaite_chip_metal (not signed off): 31 passed; open: routing, parasitics; not applicable: levels

``equiv`` proves the edited netlist against the patched synthesis, and ``rtl``, ``bench`` (12 runs), ``gatesim``, ``coverage`` (99.2% of lines, 98.0% of branches), ``mutants`` (29 of 30, 20 of 20 in control logic) and ``crossings`` ran on release 2.1's own sources.
The 16 planted faults include the three of the change: an unused spare flop spliced into a chain (the floorplan check's chain proof and the scan shift check) and a used spare left on its tie net (the metal-change mode).
``routing:top_layer`` and ``parasitics`` fail as on revision 2.0 and are open on ``signoff/pending``.

The own checks in the metal-change mode:

.. code-block:: text

   ok    23 used spares connected as the list gives, 72 pins
   ok    2617 unused spares connected as at the start, 6408 pins
   ok    REVISION's tie pairs give 0x0201, the expected 0x0201
         4831 chain flops, among them the used spare flops: spare_54_flop_0
   floorplan check: PASS
   4831 chain flops (4830 logic and 1 used spare flops) shift through four chains of 1208, 1208, 1207, 1208, 119 unused spare flops left out
   word_clk slow: 4090 sinks, insertion 2.359 ns, skew 0.330 ns, derated spread 0.558 ns
   word_clk fast: 4090 sinks, insertion 1.118 ns, skew 0.237 ns, derated spread 0.341 ns
   reset check (netlist): PASS
   capture timing: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2.0 (R49, and R59's start)
     - release 2.1 (R59)
   * - setup func slow / typ / fast
     - +0.560 / +2.113 / +2.916 ns
     - +0.560 / +2.113 / +2.916 ns
   * - hold func slow / typ / fast; shift and capture hold
     - +0.041 / +0.075 / +0.033 ns; +0.033 ns
     - +0.041 / +0.075 / +0.033 ns; +0.033 ns
   * - word clock sinks, insertion, skew (sign-off's extraction)
     - 4,089, 2.359 ns, 0.330 ns
     - 4,090, 2.359 ns, 0.330 ns
   * - chain flops
     - 4,830 (1208, 1208, 1207, 1207)
     - 4,831 (1208, 1208, 1207, 1208)
   * - ``REVISION``
     - 0x0200
     - 0x0201
   * - LVS
     - 324,741 instances, 42,249 nets, 64 ports
     - 324,741 instances, 42,249 nets, 64 ports
   * - IR drop VDD / VSS, at the front end's straps
     - 1.320% / 1.248%, 1.456% / 1.433%
     - 1.320% / 1.248%, 1.456% / 1.433%
   * - power
     - 242.8 mW
     - 242.8 mW

The worst slacks of the design lie on paths that the change does not reach, so they are unchanged; the change's own worst paths keep +1.096 ns of setup and +0.164 ns of hold.

After the build
===============

R60 is the CI dry run of f162fd1, which holds every script of this build, from a clean clone with an empty home: passed in 1,061 s, beside R59 and the rehearsal's ``--record`` run.
R61 and R62 are ``signoff run --release`` and ``signoff run --record`` of both configurations in the clone, beside R59's own sign-off of release 2.1.
R63 is ``make metal-handoff metal-picture`` there (143 s): 20 hand-off views of release 2.1, each read back, listed in ``runs/r59_handoff_manifest.txt``, and ``runs/r59_spares.png``, the region of the die that holds the used spares with each one marked.

.. code-block:: text

   SIGNOFF FAIL mookaite_chip (not signed off): 30 passed; failed: routing, parasitics; not applicable: frozen, levels
   SIGNOFF FAIL mookaite_chip_metal (not signed off): 31 passed; failed: routing, parasitics; not applicable: levels
   SIGNOFF OPEN mookaite_chip (not signed off): 29 passed; open: routing, parasitics; not applicable: frozen, levels, record
   SIGNOFF OPEN mookaite_chip_metal (not signed off): 30 passed; open: routing, parasitics; not applicable: levels, record

The ``--release`` runs fail on the two rows of the command's faults alone, because a release allows no open row, so release 2.1 is not signed off.
The ``--record`` runs wrote ``runs/signoff.csv`` again with the figures that it already held, for revision 2.0 from R51 and for release 2.1 from R57's rehearsal, whose figures R59's build repeats.

Not run on release 2.1: the risk report, and the capture-mode SDC among the hand-off views, which hold the ``func`` and ``shift`` constraints only, as revision 2.0's did.
