==========================================================================
R44: clean-clone build of release 1.2 (891abcb); the ECO's sign-off OPEN
==========================================================================

A fresh clone of 891abcb, whose ``VERSION`` reads 1.2, with the specification's lock copied beside it so that the lock is judged, was built with ``make eco-signoff JOBS=8`` from an empty build folder and with an empty home, on a machine of the kind that CI uses (15 cores).
The target rebuilt release 1.1 from synthesis to its final database, made the ECO on it, and ran sign-off and the project's own checks on the ECO's database.
The run took 5,251 s and ended with exit status 0.
Sign-off of release 1.1's configuration on a copy of R34's build ran beside it for its first 25 minutes (R43).

Release 1.1's start
===================

The routed repair stage printed R34's lines to the picosecond, so the start is R34's database:

.. code-block:: text

   eco word clock before: 4077 sinks, insertion 2.418 ns, skew 0.463 ns
   eco word clock: 2 pads removed, 4 cells ahead of leaves, 7 ahead of sinks
   eco word clock balanced, before the route: 4077 sinks, insertion 2.361 ns, skew 0.341 ns
   eco hold fast: 0 endpoints under 0.030 ns, worst 0.055 ns
   eco before slow: setup -0.293 ns (tns -0.847 ns, 4 endpoints), hold 0.145 ns (tns 0.000 ns, 0 endpoints)
   eco after slow: setup 0.232 ns (tns 0.000 ns, 0 endpoints), hold 0.144 ns (tns 0.000 ns, 0 endpoints)

Release 1.1's build ended with its final report 2,506 s after the start.

The ECO
=======

The ECO's stages printed R39's lines:

.. code-block:: text

   eco cones: 29 registers, 540 logic cells, 459 boundary pins
   eco edit: 17 registers changed, 12 new registers, 540 logic cells added, 0 clock leaves, 9 fanout buffers, 138 tree buffers, 515 cells swept, 557 kept nets reconnected
   eco hold fast: 0 endpoints under 0.030 ns, worst 0.055 ns
   eco repair before slow: setup 0.227 ns (0 endpoints below 0), 36 slew, 36 capacitance violations
   eco repair: 0 cells new or resized, 0 hold buffers

The ECO took 22 min 41 s on 8 threads, from the end of release 1.1's final report to the sealed and filled GDS: synthesis 30 s, cones and edit 8 min 44 s (most of it the incremental detailed route and its antenna round), extraction, hold list and repair 4 min 39 s, final report and merged GDS 3 min 26 s, seal ring and fill 5 min 1 s.
No start cell moved, and the four scan chains grew from 1,205, 1,205, 1,204 and 1,204 flops to 1,208, 1,208, 1,207 and 1,207.
Every new register joined an existing word-clock leaf with room under the fanout limit, so no leaf buffer was added and no word-clock pad changed.

Sign-off
========

``signoff run signoff/mookaite_chip_eco.toml -j 8``, called by ``make eco-signoff``, took 17 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          27 of 27 items passed, 964 s
   PASS  drc          3 of 3 items passed, 986 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   OPEN  parasitics   0 of 3 items passed, 128 s
           fail slow_1p08V_125C: 12 of 39208 loaded nets have no or partial parasitics (unrouted or open?): avdd[0], avdd[1], avdd[2], avdd[3], avss[0] and 7 more
   OPEN  routing      6 of 7 items passed, 397 s
           fail top_layer: 60 nets above Metal5: avdd[0] on TopMetal2 at 642.000 2485.000 um, ...
   SIGNOFF OPEN mookaite_chip_eco (not signed off): 31 passed; open: routing, parasitics; not applicable: levels

Every other check passed as well: bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, design and faults.
The two open items are the rows of the command's faults that release 1.1 carries too.
LVS compared 330,278 instances, 39,942 nets and 64 ports; release 1.1 has 674 instances more, since the ECO adds 713 cells (14 of them antenna diodes), sweeps 515 and leaves 872 fewer fill cells.

The project's own checks on the ECO's database all passed: the reset simulation of the ECO's synthesized netlist, the floorplan check, scan shift through four chains (4,830 scan flops), the clock report on the flow's and on sign-off's extraction, the drop at the front end's straps, capture timing against the masks and the density windows over the front end.

.. list-table:: Release 1.1 (R34) against release 1.2 (R44), sign-off's extraction
   :header-rows: 1

   * - figure
     - R34
     - R44
   * - setup func, slow / typical / fast (ns)
     - +0.232 / +2.192 / +3.016
     - +0.227 / +2.186 / +3.017
   * - hold func, slow / typical / fast (ns)
     - +0.144 / +0.122 / +0.051
     - +0.144 / +0.122 / +0.051
   * - setup shift, slow / typical / fast (ns)
     - +3.181 / +3.862 / +4.243
     - +3.171 / +3.856 / +4.244
   * - hold shift, slow / typical / fast (ns)
     - +0.144 / +0.122 / +0.055
     - +0.144 / +0.122 / +0.055
   * - setup capture, slow / typical / fast (ns)
     - +3.181 / +3.862 / +4.243
     - +3.171 / +3.856 / +4.244
   * - hold capture, slow / typical / fast (ns)
     - +0.144 / +0.122 / +0.055
     - +0.144 / +0.122 / +0.055
   * - word clock, slow: insertion / skew / derated spread (ns)
     - 2.358 / 0.336 / 0.563
     - 2.357 / 0.336 / 0.564
   * - word clock, fast: insertion / skew (ns)
     - 1.121 / 0.228
     - 1.121 / 0.229
   * - word clock on the flow's extraction, slow (ns)
     - 2.285 / 0.310
     - 2.286 / 0.311
   * - bus lag, slow / fast (ns)
     - 3.454 to 4.175 / 1.288 to 1.766
     - 3.454 to 4.175 / 1.288 to 1.766
   * - bus registers clocked within, slow / fast (ns)
     - 0.113 / 0.034
     - 0.113 / 0.034
   * - IR drop, VDD / VSS (sign-off)
     - 1.324% / 1.252%
     - 1.325% / 1.253%
   * - drop at the front end's straps, VDD / VSS
     - 1.460% / 1.439%
     - 1.461% / 1.440%
   * - power on the workload, typical corner (mW)
     - 242.2
     - 242.3
   * - logic cells / registers / placed cell area (um2)
     - 30,475 / 4,818 / 664,023
     - 30,560 / 4,830 / 667,117
   * - cells added / removed / resized / moved
     - 
     - 699 / 515 / 0 / 0
   * - nets rerouted
     - 
     - 1,991
   * - DRC markers / router violations / antenna violations
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - LVS instances / nets / ports
     - 330,952 / 39,758 / 64
     - 330,278 / 39,942 / 64
   * - coverage, lines / branches
     - 98.7% / 96.8%
     - 98.7% / 97.4%
   * - mutants, all / control
     - 96.7% / 100%
     - 96.7% / 100%
   * - ECO run time
     - 
     - 22 min 41 s (8 threads)

The setup slack at the slow corner is 5 ps lower and hold at the fast corner is unchanged to the picosecond.
The layout picture of the changed region (``runs/r44_eco_region.png``) shows the new cells in white on the ECO's GDS, beside the whole die (``runs/r44_routed.png``).

Release and record runs
=======================

On the same build, ``signoff run --release`` (R45, 1,224 s) gave SIGNOFF FAIL with 31 checks passed and only ``routing`` and ``parasitics`` failed, because a release allows no open row, so release 1.2 is not signed off.
``signoff run --record`` beside it (R46, 1,203 s) gave SIGNOFF OPEN with 30 passed and left ``runs/signoff.csv`` as R41 had written it, since every recorded figure was the same.
``make eco-handoff eco-picture`` then took 108 s: all 20 hand-off views of the ECO's database passed their read-back checks, the pad list passed (84 leads), and the model in the views is the patched one.
The manifest is ``runs/r44_handoff_manifest.txt``.
