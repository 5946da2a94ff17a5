===============================================================================
R49 to R51, R54: clean-clone build of revision 2.0 (bff9a8d); sign-off OPEN
===============================================================================

A fresh clone of bff9a8d, whose ``VERSION`` reads 2.0, with the specification's lock copied beside it so that the lock is judged, was built with ``make signoff JOBS=8`` from an empty build folder and with an empty home, on the 15-core machine that CI uses.
The target ran the flow from synthesis to the sealed and filled GDS, then sign-off and the project's own checks.
The run took 4,238 s and ended with exit status 0.
It is the first build with both of R48's fixes: the routed repair stage's slew sizing and the routed word-clock stage's tap sizing.

Synthesis, floorplan and the spare stage
========================================

.. code-block:: text

   [INFO FLW-0905] 16 revision tie pairs set dont_touch
   [INFO FLW-0992] scan chain 0: 1208 flops, 2 lock-up latches, 35.4 mm between flops
   [INFO FLW-0992] scan chain 1: 1208 flops, 1 lock-up latches, 36.0 mm between flops
   [INFO FLW-0992] scan chain 2: 1207 flops, 1 lock-up latches, 42.0 mm between flops
   [INFO FLW-0992] scan chain 3: 1207 flops, 1 lock-up latches, 38.2 mm between flops
   spare cells: islands 60 (54 on the 200 um pitch, 6 beside likely changes, 0 for reach)
   spare cells: island 44 cells, 70.6 um x 7.56 um, 504.4 um2 of cells, 68 inputs on 9 tie-low cells
   spare cells: spare cells 2640, 30264 um2; logic cells 36252, 585425 um2 (spare area 5.17% of the logic's)
   spare cells: farthest logic cell outside the CDR boxes 124.7 um from an island, 0 beyond the 150 um bound
   [INFO FLW-0940] slow corner: worst setup slack 0.606 ns, tns 0.000 ns

The spare stage gave R48's islands to the micrometre, since placement up to it is the same.
The logic-cell count of the spare stage's line is taken after global placement, before the tree and repairs, with the placer's buffers; the floorplan check counts the final database.

The routed stages
=================

.. code-block:: text

   eco word clock before: 4089 sinks, insertion 2.488 ns, skew 0.458 ns
   eco word clock after the taps: 4089 sinks, insertion 2.357 ns, skew 0.328 ns
   eco word clock: 6 pads removed, 1 taps sized up, 0 cells ahead of leaves, 0 ahead of sinks
   eco hold fast: 0 endpoints under 0.030 ns, worst 0.033 ns
   eco before slow: setup 0.560 ns (tns 0.000 ns, 0 endpoints), hold 0.041 ns (tns 0.000 ns, 0 endpoints)
   eco after slow: setup 0.560 ns (tns 0.000 ns, 0 endpoints), hold 0.041 ns (tns 0.000 ns, 0 endpoints)
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT

The word-clock stage sized up the lower band's second tap, as in R48's trial of the change, and the repair stage sized up the two drivers that R48 named for slew.
The remaining ``36 slew, 36 capacitance violations`` of the stage's own count are the output pads' Liberty limits, which sign-off reads through the macro-pin list and judges by their delay tables' range.

Sign-off
========

``signoff run signoff/mookaite_chip.toml``, called by ``make signoff`` with eight jobs, gave these lines among others; LVS (1,085 s) was its longest check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  electrical   28 of 28 items passed, 97 s
   PASS  slack        57 of 57 items passed, 98 s
   PASS  clocks       15 of 15 items passed, 268 s
   PASS  ir           2 of 2 items passed, 371 s
   PASS  drc          3 of 3 items passed, 997 s
   PASS  lvs          27 of 27 items passed, 1085 s
   PASS  faults       11 of 11 items passed, 132 s
   PASS  record       16 of 16 items passed, 0 s
   OPEN  parasitics   0 of 3 items passed, 96 s
           fail slow_1p08V_125C: 12 of 39704 loaded nets have no or partial parasitics (unrouted or open?): avdd[0], avdd[1], avdd[2], avdd[3], avss[0] and 7 more
   OPEN  routing      6 of 7 items passed, 316 s
           fail top_layer: 60 nets above Metal5: avdd[0] on TopMetal2 at 642.000 2485.000 um, ...
   SIGNOFF OPEN mookaite_chip (not signed off): 30 passed; open: routing, parasitics; not applicable: frozen, levels

Every other check passed as well: design, rebuilt, size, structure, equiv, antenna, crossings, placement, corners, bench, grid, constrained, sdc, power, exceptions, macros, gatesim, coverage, rtl, mutants and goals.
The two open items are the rows of the command's faults that every release since 1.1 carries.
LVS compared 324,741 instances, 42,249 nets and 64 ports.

The project's own checks on the final database all passed:

.. code-block:: text

   reset check (netlist): PASS
   ok    60 spare islands of 2640 cells, within the specification's 54 to 66 (planned 60)
   ok    spare area 30264 um2, 4.55% of the logic cells' 665818 um2, within the specification's 27000 to 33500 um2 (planned 30264)
   ok    every one of 28975 logic cells outside the CDR boxes within 150 um of an island, the farthest 128.4 um
   ok    every one of 4080 spare inputs on one of its island's 540 tie-low nets, 8 loads at most; every other spare output open
   ok    120 spare flops with CLK, SCE, RESET_B, D and SCD on their islands' tie-low nets
   ok    REVISION's tie pairs give 0x0200, the expected 0x0200
   ok    four chains from fsync[i] to out_data[i] of 1208 1208 1207 1207 flops hold every logic scan flop once and no spare flop, 5 lock-up latches where the clock changes
   floorplan check: PASS
   4830 scan flops shift through four chains whose lengths differ by at most 1, 120 spare flops left out
   scan shift check: PASS
   word_clk slow: 4089 sinks, insertion 2.359 ns, skew 0.330 ns, derated spread 0.558 ns
   word_clk budgets: insertion within 2.4 ns, skew within 0.4 ns
   word_clk fast: 4089 sinks, insertion 1.118 ns, skew 0.237 ns, derated spread 0.341 ns
   ir front end: PASS (at most 3 % of 1.200 V)
   capture timing: PASS

The word-clock lines are the clock report on sign-off's extraction; on the flow's own extraction it read 2.284 ns and 0.308 ns at the slow corner.
The density windows over the front end passed as well.

Revision 2.0 against release 1.2
================================

.. list-table:: Release 1.2 (R44) against revision 2.0 (R49), sign-off's extraction
   :header-rows: 1

   * - figure
     - R44
     - R49
   * - setup func, slow / typical / fast (ns)
     - +0.227 / +2.186 / +3.017
     - +0.560 / +2.113 / +2.916
   * - hold func, slow / typical / fast (ns)
     - +0.144 / +0.122 / +0.051
     - +0.041 / +0.075 / +0.033
   * - setup shift and capture, slow / typical / fast (ns)
     - +3.171 / +3.856 / +4.244
     - +3.336 / +3.889 / +4.212
   * - hold shift and capture, slow / typical / fast (ns)
     - +0.144 / +0.122 / +0.055
     - +0.041 / +0.075 / +0.033
   * - word clock, slow: insertion / skew / derated spread (ns)
     - 2.357 / 0.336 / 0.564
     - 2.359 / 0.330 / 0.558
   * - word clock, fast: insertion / skew (ns)
     - 1.121 / 0.229
     - 1.118 / 0.237
   * - word clock on the flow's extraction, slow (ns)
     - 2.286 / 0.311
     - 2.284 / 0.308
   * - bus lag, slow / fast (ns)
     - 3.454 to 4.175 / 1.288 to 1.766
     - 3.462 to 4.133 / 1.285 to 1.750
   * - bus registers clocked within, slow / fast (ns)
     - 0.113 / 0.034
     - 0.109 / 0.033
   * - IR drop, VDD / VSS (sign-off)
     - 1.325% / 1.253%
     - 1.320% / 1.248%
   * - drop at the front end's straps, VDD / VSS
     - 1.461% / 1.440%
     - 1.456% / 1.433%
   * - power on the workload, typical corner (mW)
     - 242.3
     - 242.8
   * - logic cells / registers
     - 30,560 / 4,830
     - 30,574 / 4,830
   * - placed cell area (um2), spare cells included
     - 667,117
     - 696,082 (30,264 of spare cells)
   * - spare islands / cells / flops
     - none
     - 60 / 2,640 / 120
   * - wire length (m)
     - 2.04
     - 2.12
   * - DRC markers / router violations / antenna violations
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - LVS instances / nets / ports
     - 330,278 / 39,942 / 64
     - 324,741 / 42,249 / 64
   * - coverage, lines / branches
     - 98.7% / 97.4%
     - 98.7% / 97.4%
   * - mutants, all / control
     - 96.7% / 100%
     - 96.7% / 100%
   * - throughput on the workload (Mpixel/s)
     - 172.1
     - 172.1

Setup at the slow corner is 0.33 ns better than release 1.2's, whose ECO had left release 1.1's routing in place; revision 2.0 is placed and routed anew with the change in the RTL.
Hold has less margin at every corner, though no endpoint is under the flow's 0.03 ns hold margin at the fast corner.
The slow corner's worst hold path is the same kind in both: a data register of link 3's line writer into ``u_ram3_low``'s ``A_DIN`` (``ram_data[3]`` at +0.041 ns in R49, ``ram_data[5]`` at +0.144 ns in R44).
Those registers lie under the lower band's second word-clock tap, which the routed word-clock stage sized up in R49, so they are clocked earlier against the SRAM than in release 1.2; the arrival of each pin was not traced, and the cause is read from the tap change and the path's ends.
The risk report on R49's database (``runs/r49_risk_report_slow.txt``) gives link 3's SRAM write hold as 0.041 ns (low, from ``ram_address[7]``, within a picosecond of sign-off's ``ram_data[3]`` path) and 0.045 ns (high) at the slow corner, against 0.144 and 0.155 ns on release 1.1's database (R34).
The fast corner's worst hold, +0.033 ns, is a scan input of the output arbiter's line reader.
Instances, nets and the wire length move with the spare cells (2,640 cells and their 540 tie nets), fewer filler cells and release 1.2's logic now synthesized with the rest.

The layout picture of the whole die is ``runs/r49_routed.png``, and ``runs/r49_islands.png`` marks the 60 islands on it.

Release and record runs
=======================

On the same build, ``signoff run --release`` (R50) gave SIGNOFF FAIL with 30 checks passed and only ``routing`` and ``parasitics`` failed, because a release allows no open row; revision 2.0 is therefore not signed off.
``signoff run --record`` beside it (R51) gave SIGNOFF OPEN with 29 passed and wrote ``runs/signoff.csv`` (14 figures), the values that the repository holds.
The two runs' logs do not give their run times.

Hand-off views and the command's faults (R54)
=============================================

``make handoff`` on R49's build (29 s, four jobs) wrote the 20 hand-off views of revision 2.0's database, and each passed its read-back check:

.. code-block:: text

   handoff check: PASS gds mookaite_chip.gds, top cell mookaite_chip, 2590.0 by 2590.0 um, 84 bond pads
   handoff check: PASS lef mookaite_chip.lef, 64 pins, 2590.000 by 2590.000 um
   handoff check: PASS netlist mookaite_chip.v, 1 module, 60 ports, 41457 instances
   handoff check: PASS netlist mookaite_chip_physical.v, 1 module, 64 ports, 324741 instances
   handoff check: PASS spef mookaite_chip.spef, 39696 nets of 40024 in the netlist, 56 without wires in the database
   handoff check: PASS liberty mookaite_chip_slow.lib, cell mookaite_chip with 64 pins
   handoff check: PASS sdc mookaite_chip_func.sdc, 5 clocks (out_clk, out_fwd_clk, ref_clk, spi_clk, word_clk)
   pad list check: PASS 84 leads, 5 I/O ground, 5 I/O supply, 4 analog ground, 4 analog supply, 4 coax input, 7 core ground, 7 core supply, 12 input, 35 output, 1 tristate output

The handed-over GDS has the same SHA-256 as the build's sealed and filled ``6_final.gds`` that sign-off judged.
The timing models are written one session a corner, so each holds its own corner's delays: ``out_data[0]``'s first rise value is 7.561 ns in the slow model, 4.674 ns in the typical and 3.221 ns in the fast.
The manifest is ``runs/r49_handoff_manifest.txt``.

``signoff run --only routing,parasitics`` on the same build with signoff 1.6d (R54, 125 s) tried the two ``tool:`` rows again, and both failed as before, with the same items.
