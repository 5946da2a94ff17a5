===================================================================
R28: clean-clone build and sign-off of 39c5d84; sign-off gives OPEN
===================================================================

A fresh clone of 39c5d84 was built with ``make signoff JOBS=8`` from an empty build folder and with an empty home, from synthesis to the sealed and filled GDS, on a machine of the kind that CI uses (15 cores).
The run took 3,284 s and ended with exit status 0.
Every stage was rebuilt; no result of an earlier run was used.
It is the first clean-clone build of the flow with the routed repair stage's word-clock step; R26 had made the same build on another machine, which was shut down before its results were kept.

Routed repair stage
===================

From ``build/flow/eco/`` (``flow/eco_word_clock.tcl``, then ``flow/eco_hold.tcl`` and ``flow/eco_repair.tcl``), on the flow's own extraction at the slow corner without derates:

.. code-block:: text

   eco word clock before: 4077 sinks, insertion 2.418 ns, skew 0.463 ns
   eco word clock after the taps: 4077 sinks, insertion 2.361 ns, skew 0.405 ns
   eco word clock: 2 pads removed, 4 cells ahead of leaves, 7 ahead of sinks
   eco word clock balanced, before the route: 4077 sinks, insertion 2.361 ns, skew 0.341 ns
   eco word clock: 11 cells new
   eco hold fast: 0 endpoints under 0.030 ns, worst 0.055 ns
   eco before slow: setup -0.293 ns (tns -0.847 ns, 4 endpoints), hold 0.145 ns (tns 0.000 ns, 0 endpoints)
   eco before: 36 slew, 37 capacitance violations
   eco: 3 cells new or resized
   eco: 7 nets to route again
   eco after slow: setup 0.232 ns (tns 0.000 ns, 0 endpoints), hold 0.144 ns (tns 0.000 ns, 0 endpoints)
   eco after: 36 slew, 36 capacitance violations

The 36 slew and capacitance counts left are the pad pins at the board load, which sign-off judges against the pads' own tables.
These lines are those of R25 and R26, to the picosecond: the flow's thread counts and router seed are pinned.

Stage times (8 threads): clock tree 3 min 2 s, global route with its repair 3 min 38 s, detailed route 7 min 2 s, antenna rounds and route fill 3 min 10 s, word-clock step 3 min 5 s, routed repair 3 min 17 s, final report 2 min 16 s.

Sign-off
========

``signoff run signoff/mookaite_chip.toml -j 8``, called by ``make signoff``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  corners      15 of 15 items passed
   PASS  clocks       15 of 15 items passed
   PASS  lvs          27 of 27 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   OPEN  parasitics   0 of 3 items passed   (12 of 39,024 loaded nets: the analog nets, special wiring)
   OPEN  routing      6 of 7 items passed   (top_layer: the 60 port nets at the bond pads)
   OPEN  drc          3 of 6 items passed   (AFil.g2 at (800, 2000); M2Fil.h at (800, 1600), (400, 2000), (800, 2000);
                                             M3Fil.h at (800, 1600), (800, 2000): window centres over the front end)
   SIGNOFF OPEN mookaite_chip (not signed off): 28 passed; open: routing, drc, parasitics;
         not applicable: lock, frozen, levels

The lock check is not applicable in a clone, which holds no copy of the lock to compare; the ``[open: tool: ...]`` tags are the rows of ``signoff/pending``.

.. list-table:: Slack (ns), sign-off's extraction
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.232 / +2.192 / +3.016
     - +0.144 / +0.122 / +0.051
   * - shift
     - +3.181 / +3.862 / +4.243
     - +0.144 / +0.122 / +0.055
   * - capture
     - +3.181 / +3.862 / +4.243
     - +0.144 / +0.122 / +0.055

Other figures from the same report: 30,475 logic cells, 4,818 registers, 664,023 um2 of placed cells (61.3% of the core less the front end), 2.004 m of wire and 259,339 vias, 0 router violations, clock-pin slew at most 45.5 ps, power 242.2 mW on the workload at the typical corner, IR drop 1.32%, coverage 98.7% of lines and 96.8% of branches, mutants 93% (control 100%), faults 6 of 6 seen.

Own checks
==========

``make own-checks``, called by ``make signoff``: every check passes.

.. code-block:: text

   reset check (netlist): PASS
   floorplan check: PASS            (four chains of 1205, 1205, 1204 and 1204 flops; no signal wire above Metal5)
   scan shift check: PASS
   clock report, flow's extraction:
     word_clk slow: 4077 sinks, insertion 2.285 ns, skew 0.310 ns, derated spread 0.531 ns
   clock report, sign-off's extraction:
     slack slow: setup 0.232 ns (tns 0.000 ns), hold 0.144 ns (tns 0.000 ns)
     word_clk slow: 4077 sinks, insertion 2.358 ns, skew 0.336 ns, derated spread 0.563 ns
     word_clk budgets: insertion within 2.4 ns, skew within 0.4 ns
     out_data slow: 33 bus registers clocked within 0.113 ns; lag 3.454 to 4.175 ns
     word_clk fast: 4077 sinks, insertion 1.121 ns, skew 0.228 ns, derated spread 0.333 ns
     out_data fast: 33 bus registers clocked within 0.034 ns; lag 1.288 to 1.766 ns
   ir front end: PASS (VDD 1.324 %, VSS 1.252 % at the terminal; worst strap node 1.460 %)
   capture timing: PASS            (36, 37 and 37 hold misses between roots, all masked, 0 not masked)
   front-end windows: PASS, 9 windows for each of 6 rules

After the build
===============

``make risk-report`` (26 s) and ``make handoff`` then ran in the same folder; the risk report's output at both corners is in ``runs/r28_risk_report_slow.txt`` and ``runs/r28_risk_report_fast.txt``, the hand-off manifest in ``runs/r28_handoff_manifest.txt`` and the picture of the sealed and filled layout in ``runs/r28_routed.png``.
The risk report finds no negative slack: the worst of its paths is link 1's line writer at +0.232 ns at the slow corner, and the bus outputs keep +0.516 ns of setup at the slow corner and +0.051 ns of hold at the fast one.

``make handoff`` merged, sealed and filled the layout again (5 min 41 s), because the flow's finish target remakes the merged GDS on every call through a phony prerequisite and copies it over ``6_final.gds``, and because the committed front-end layout, written again by date in the fresh clone, was newer than the merged GDS.
A recorded sign-off run started beside it (R29a) read ``6_final.gds`` in that window and failed the global and window density rules of the unfilled layout; the run was repeated alone (R29b) on the finished layout and gave SIGNOFF OPEN with the same open rows as R28, and wrote ``runs/signoff.csv``.
The hand-off copy of the layout that ``make handoff`` wrote, listed in ``runs/r28_handoff_manifest.txt``, was taken from the file that R29b then checked.
The flow since then calls the finish target only when its inputs change content, replaces ``6_final.gds`` in one step, and writes a committed front-end view only when its content differs.

The flow's new finish step was then run twice with ``make handoff`` in the same folder: the first call, with no record of the finish target's inputs yet, merged, sealed and filled the layout again (5 min 31 s); the second found the inputs unchanged and did not call the finish target (6 s).
The layout was not byte-identical between the two merges, so the GDS in ``build/handoff/`` after them is not the file that R29b checked; the manifest in ``runs/`` is that of the first ``make handoff``, whose GDS R29b checked.
Not run here: the CI script, which ran as R27 on 39c5d84; the CI dry run of the commit that records R28 is listed in the run table.
