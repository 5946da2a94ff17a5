=====================================================================
R57 and R58: release 2.1's change on revision 2.0's final database
=====================================================================

R57 made release 2.1's change (``eco/bc_control/change.tcl``) on a copy of R49's final database, the start that a clean clone of bff9a8d rebuilds, with ``make metal-dry-run``, ``make metal-edit JOBS=8`` and ``make metal-build JOBS=8``, and then ran the metal configuration's sign-off (``signoff run signoff/mookaite_chip_metal.toml -j 8``), ``make metal-compare``, ``make metal-base-layers`` and ``make metal-own-checks`` on the result.
It was the rehearsal of the release build, in a working copy whose model and bench patches were still being written, so its ``bench`` and ``gatesim`` results do not count; R59 is the release's own build.
R58 made the same change with a change file after it that leaves link 3's clear gate out of the netlist (``make metal-fault-equiv``).

Dry run
=======

The dry run makes the connections without the route and logs each spare.
23 spares were taken from 5 islands, all within 190 um of their places:

.. code-block:: text

   eco metal: new register near 5 cells takes spare_54_flop_0 (sg13g2_sdfrbpq_1), 117.7 um from its place, 120 free before
   eco metal: spare_54_flop_0 clocked by leaf clknet_leaf_68_word_clk_tap_east_2_out (8 loads now), its flops' arrival 2.287 ns at the slow corner against 2.286 ns at the reference flops, driver 107.3 um away; 2 leaves with room within 160.9 um
   eco metal: spare_54_flop_0 takes its reset from net10791, 62.8 um away
   eco metal: spare_54_flop_0 takes its scan enable from net13345, 26.7 um away
   eco metal: spare_54_flop_0 joins the chain from fsync[3] after u_core.u_register_file.g_counter\[9\].count\[11\]$_DFFE_PN0P_ and before u_core.u_register_file.g_counter\[9\].count\[10\]$_DFFE_PN0P_, 7.1 um from the first; chains 1208, 1208, 1207, 1208
   eco metal: buffer on u_core.request_data[0] takes spare_44_buf_1 (sg13g2_buf_1), 144.2 um from its place, 120 free before
   eco metal: spare_44_buf_1 drives 3 of the 8 loads of u_core.request_data[0] on spare_44_buf_1_out
   eco metal: spares taken by function: and2 6, buf 1, flop 1, mux2 1, nand2 7, nor2 5, or2 1, xor2 1
   eco metal: island 45: 11 spares, spare_45_and2_0 spare_45_and2_1 spare_45_mux2_0 spare_45_nand2_0 spare_45_nand2_1 spare_45_nand2_2 spare_45_nor2_0 spare_45_nor2_1 spare_45_nor2_2 spare_45_nor2_3 spare_45_or2_0
   eco metal: spare_40_and2_0 drives 1 loads, the farthest 198.0 um away
   eco metal: spare_54_flop_0 drives 7 loads, the farthest 68.1 um away
   eco metal: 23 spares in 5 islands

The first dry run stopped on ``u_core.request_data[0] would drive 9 loads, over the limit of 8``: that net already had eight loads, and the hold multiplexer's input would have been the ninth.
The change file therefore moves its three loads farther than 180 um from the register behind a spare buffer first, which leaves the net six loads and room for the multiplexer.
Two islands of AND2 gates were not enough for the six that the change needs, as the review's M4 expected, so links 1 and 3 took theirs from islands 44 and 40, 158 and 189 um from their places.
The chain that the flop joined is the one from ``fsync[3]``, one of the two shortest, so the chains are 1208, 1208, 1207 and 1208 in port order rather than the plan's order.

Rounds
======

.. code-block:: text

   eco metal apply: 23 spares used, 64 nets rerouted, 39666 nets held, 6 router and 0 antenna violations, 4 follow-up commands, 0 cells added, removed, resized or moved, 768 s
   eco metal apply: 23 spares used, 68 nets rerouted, 39662 nets held, 2 router and 0 antenna violations, 2 follow-up commands, 0 cells added, removed, resized or moved, 720 s
   eco metal apply: 23 spares used, 70 nets rerouted, 39660 nets held, 0 router and 0 antenna violations, 0 follow-up commands, 0 cells added, removed, resized or moved, 155 s

The six violations of round 1 were shorts and spacing on Metal2 between a new net and a held net whose wire passes over the spare's pin (``spare_40_and2_0_out`` against ``net12001``, ``spare_45_mux2_0_out`` against ``_29568_``, ``u_request_sync.q[0]`` against ``dac0[2]`` and ``net10808``).
Round 2 routed those four held nets again and met two more of the same kind, which round 3 routed; round 3 was clean.
Rounds 1 and 2 spent most of their time in the router's passes after the sixth, where the count no longer fell because the wiring in the way was fixed, so ``eco/metal/route.tcl`` now ends the detailed route after 20 passes.

Every round's timing ran at both corners under each mode's sign-off constraints (M3).
Round 3's lines:

.. code-block:: text

   eco metal timing fast func: 800 setup and 437 hold paths through the change, setup 3.111 ns, hold 0.164 ns, 0 endpoints under 0.030 ns of hold; design setup 2.916 ns, hold 0.033 ns
   eco metal timing fast shift: 438 setup and 22 hold paths through the change, setup 4.383 ns, hold 0.164 ns, 0 endpoints under 0.030 ns of hold; design setup 4.212 ns, hold 0.033 ns
   eco metal timing fast capture: 438 setup and 396 hold paths through the change, setup 4.383 ns, hold 0.164 ns, 0 endpoints under 0.030 ns of hold; design setup 4.212 ns, hold 0.033 ns
   eco metal timing slow func: 800 setup and 437 hold paths through the change, setup 1.096 ns, hold 0.484 ns, 0 endpoints under 0.000 ns of hold; design setup 0.560 ns, hold 0.041 ns
   eco metal timing slow shift: 438 setup and 22 hold paths through the change, setup 3.667 ns, hold 0.484 ns, 0 endpoints under 0.000 ns of hold; design setup 3.336 ns, hold 0.041 ns
   eco metal timing slow capture: 438 setup and 396 hold paths through the change, setup 3.667 ns, hold 0.484 ns, 0 endpoints under 0.000 ns of hold; design setup 3.336 ns, hold 0.041 ns

In capture mode 396 hold paths run through the change, against none that the trial of R52 met, because the SPI request registers and the register file are both on ``scan_clk`` there.
No endpoint came within 0.03 ns, so no delay cell was taken and the hold round was not exercised again.
The paths include those of the eight flops on the leaf that gained the new flop, since that leaf is a rerouted net.

The result
==========

.. code-block:: text

   metal compare: 70 nets rerouted (23 new, 47 with other wiring), 39660 nets held with identical wiring, 65 nets without wiring in both
   metal compare: cells added 0, removed 0, resized 0, moved 0
   metal compare: PASS
   base layers: 33 layers compared, 31 Metal1 to Metal5 and Via1 to Via4 layers left out, of whose masks Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5 change, 240 s
   base layers: PASS

Every routing mask from Metal1 to Metal5 changes, Metal1 only over 0.1 um2 of pin access.
The metal configuration's sign-off of the rehearsal passed ``equiv`` (6 of 6 items, against the patched synthesis), ``rtl``, ``frozen`` (10 of 10), ``goals``, ``crossings``, ``slack``, ``clocks``, ``electrical``, ``antenna``, ``ir``, ``drc`` and ``lvs``; ``routing`` and ``parasitics`` were open on the command's two faults.

Planted fault in the change (R58)
=================================

``tests/faults/link3_clear_missing.tcl``, sourced after the change file, puts ``bc_done[3]``'s data input back on its old next state, so link 3's AND2 drives nothing.
The edit took three rounds as well (4 threads, so its route differs from R57's), and ``equiv`` on its routed database against the patched synthesis failed on that register alone:

.. code-block:: text

   differs registers u_core.u_register_file.bc_done[3]
   metal-fault-equiv: equiv fail

.. list-table::
   :header-rows: 1

   * - figure
     - R52 (trial)
     - R57
   * - spares used
     - 1
     - 23 in 5 islands, one of them a flop
   * - nets routed again / held
     - 5 / 39,703
     - 70 / 39,660
   * - rounds
     - 1
     - 3 (held nets in the way of the change)
   * - hold paths through the change, fast corner
     - 0
     - 437 func, 22 shift, 396 capture; worst +0.164 ns
   * - setup through the change, slow corner
     - +4.383 ns
     - +1.096 ns func, +3.667 ns shift and capture
   * - cells added, removed, resized, moved
     - 0
     - 0

Not run in R57: the model and bench cases of the change, which were still being written, and the hand-off views.
