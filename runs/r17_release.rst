=====================================
R17: release 1.0 build and sign-off
=====================================

``make signoff JOBS=8`` ran from a clean clone of 897bd9a with an empty ``build/`` folder and an empty home, and took 8,014 s (2 h 14 min).
It built the flow from synthesis to the sealed and filled GDS, ran ``signoff run signoff/mookaite_chip.toml`` in ``func``, ``shift`` and ``capture`` at the slow, typical and fast corners, and then the project's own checks.
The flow reproduced trial e of R14 up to global routing, with the same tree figures and 2,826,885 um of global wire.
The verdict is SIGNOFF FAIL.
Two further runs on the same build, from clones of the same commit, applied the release bars (``--release``) and wrote ``runs/signoff.csv`` (``--record``); both gave SIGNOFF FAIL.

.. image:: r17_routed.png
   :width: 480
   :alt: routed mookaite_chip with seal ring and fill: front end in the north-west corner, the SRAM bank with its two logic bands, pads on four sides

Sign-off
========

.. code-block:: text

   PASS  design, size, structure, equiv, placement, crossings, grid, bench, power, corners,
         coverage, macros, gatesim, constrained, exceptions, sdc, ir, mutants, rtl, lvs, goals, faults
   FAIL  antenna      0 of 1: net11407 on Metal2 at line reader 3's words_left[2] RESET_B (ratio 322.51, at most 200)
   FAIL  parasitics   0 of 3: 12 of 38879 loaded nets have no or partial parasitics: avdd[0..3], avss[0..3], coax_in[0..3]
   OPEN  electrical   16 of 28
   OPEN  slack        53 of 57: setup/func/slow -0.115 ns (1 endpoint); hold/capture -1.053, -0.703, -0.529 ns
   OPEN  routing      6 of 7: top_layer, 60 nets above Metal5 at their bond pads; opens 0 of 38927, rules 0
   FAIL  clocks       12 of 15: clock-pin slew at typical 360.79 ps (at most 150) on 287 of 4823 pins
   FAIL  drc          3 of 8: AFil.g2 (1 window), M2Fil.h (3), M3Fil.h (2), activ_filler_Offgrid and
                      gatpoly_filler_Offgrid (12,880 each)
   OPEN  record       11 of 16
   SIGNOFF FAIL mookaite_chip (not signed off): 23 passed; failed: antenna, drc, parasitics, clocks;
         open: routing, slack, electrical, record; not applicable: lock, frozen, levels

The clone lay outside the folder that holds the locked limits, so ``lock`` had nothing to compare there; the two later runs, from clones beside it, passed ``lock``.

.. list-table:: R10 against R17
   :header-rows: 1

   * - figure
     - R10 (R09's layout)
     - R17
   * - setup, func, slow / typical / fast
     - -2.115 (104 endpoints) / +2.250 / +3.055 ns
     - -0.115 (1 endpoint) / +2.136 / +2.984 ns
   * - hold, func, slow / typical / fast
     - +0.052 / +0.023 / -0.013 ns
     - +0.134 / +0.087 / +0.013 ns
   * - bus output hold, fast
     - -0.013 ns on four outputs
     - +0.047 ns
   * - shift, setup and hold at slow / fast
     - +3.251, +0.052 / +4.271, +0.014 ns
     - +3.088, +0.134 / +4.213, +0.013 ns
   * - capture hold, slow / typical / fast
     - not constrained
     - -1.053 (146) / -0.703 (195) / -0.529 ns (279)
   * - slew and capacitance pins over at slow
     - 39 and 24
     - 13 and 28
   * - clock-pin slew at typical
     - 375.5 ps on 352 pins (out_clk leaves)
     - 360.8 ps on 287 pins (word_clk leaves)
   * - open nets (routing, LVS)
     - 24 and 24
     - 0 and 0; LVS compared 331,605 instances, 39,613 nets and 64 ports
   * - DRC
     - density: Activ 33.40% and 24 windows
     - 6 windows over the front end, and the off-grid fill tiles
   * - antenna nets by the LEF's rules
     - 0
     - 1
   * - power, static drop (VDD / VSS)
     - 242.8 mW, 1.33% / 1.25%
     - 244.3 mW, 1.34% / 1.26%
   * - cells, cell area, utilisation
     - 30,475, 656,813 um2, 61.1%
     - 30,475, 661,238 um2, 61.2%
   * - wire
     - 2.10 m
     - 2.12 m, none above Metal5

Release bars and record
=======================

On the same build, from clones of 897bd9a beside the locked limits, two more runs ran while the own checks did:

.. code-block:: text

   signoff run signoff/mookaite_chip.toml --release -j 4      (2,557 s)
   SIGNOFF FAIL mookaite_chip (not signed off): 24 passed; failed: routing, antenna, drc, parasitics,
         slack, clocks, electrical, record; not applicable: frozen, levels

   signoff run signoff/mookaite_chip.toml --record -j 4       (2,251 s)
   SIGNOFF FAIL mookaite_chip (not signed off): 24 passed; failed: antenna, drc, parasitics, clocks, record;
         open: routing, slack, electrical; not applicable: frozen, levels
         record: nothing fails under the pending row mookaite_chip:record: remove the row
         note: 14 figures were written to runs/signoff.csv, not compared

Under the release bars every open row fails, as it should.
The recorded run wrote ``runs/signoff.csv`` from this build, and its record check failed only on the pending row for the record, which has been removed since.
A first try at ``--release --record`` in one run stopped at once with SIGNOFF ERROR, since a release compares its figures with the record.

Own checks
==========

Every own check passed except the capture timing, which fails on the register file as listed in ``signoff/pending``.

.. code-block:: text

   reset check (netlist): PASS
   floorplan check: PASS      (chains of 1205 1205 1204 1204 flops; routed signal layers Metal1 to Metal5)
   scan shift check: PASS
   clock report, flow's extraction:   word_clk 2.271 ns, skew 0.346 ns; bus registers within 0.113 ns,
                                      lag 3.427 to 4.138 ns slow, 1.293 to 1.792 ns fast: PASS
   clock report, sign-off's extraction: word_clk 2.338 ns, skew 0.381 ns, derated spread 0.604 ns;
                                      bus registers within 0.106 ns, lag 3.448 to 4.187 ns slow,
                                      1.284 to 1.773 ns fast: PASS
   ir front end: VDD 1.473 %, VSS 1.450 %: PASS
   capture timing: 146, 195 and 279 hold misses outside the masks: FAIL
   front-end windows: PASS, 9 windows for each of 6 rules

``make risk-report`` on the same build gave the figures of the specification's Known risks section, with link 3's writer at -0.115 ns as the only negative slack, and ``make handoff-views`` wrote and read back the 20 views in 2 min (``r17_handoff_manifest.txt``); the pad list check passed on 84 leads.

Causes and what follows
=======================

The layer RC of R13 let the repair at global routing see link 3's detour (-3.1 ns before repair), and the repair left -0.115 ns on one endpoint after extraction.
The trunk nets, now at minimum width, and the analog wires left no open net, and LVS is clean.
The bus taps, balanced again on the global route, brought the registers within 0.106 ns, and the trim cells gave fast-corner output hold 0.047 ns.

Four misses are new.
The fill placed its tiles from a free origin, which put 12,880 of them off the 5 nm grid; 49cae4d fixes the origin, and the tiles of R17's sealed GDS then all lie on the grid, but no sign-off has run on that fill.
One antenna net remained after the flow's three antenna rounds, which ended with two nets the flow's own check still marked.
The word_clk leaves of link 1's writer, whose registers are split across the top SRAM row, break the 150 ps clock-pin slew at the typical corner.
The 12 analog nets are special wiring, which the extraction does not carry, and the parasitics check counts them, although they have no timing; the pending list states this as a fault of the check.

Not done: the capture-mode hold repair, the routed ECO stage of R13 (not part of ``make signoff``), and a sign-off of the fixed fill.
