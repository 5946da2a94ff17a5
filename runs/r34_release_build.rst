=====================================================================
R34: clean-clone build of release 1.1 (7764129); sign-off gives OPEN
=====================================================================

A fresh clone of 7764129, whose ``VERSION`` reads 1.1, was built with ``make signoff JOBS=8`` from an empty build folder and with an empty home, from synthesis to the sealed and filled GDS, on a machine of the kind that CI uses (15 cores).
The run took 3,884 s and ended with exit status 0.
Every stage was rebuilt; no result of an earlier run was used.
The CI dry run R37 of the same commit ran beside it for its first 12 minutes, so the stage times below are somewhat longer than R28's.

Against R28 the build adds the fill of R31, the coax inputs' conversion to signal wiring before the final extraction (``flow/coax_wires.tcl``), the bench run ``test_clock`` (R32) and the analog supplies as R28 had them (R33).

Routed repair stage
===================

The stage printed R28's lines to the picosecond:

.. code-block:: text

   eco word clock before: 4077 sinks, insertion 2.418 ns, skew 0.463 ns
   eco word clock: 2 pads removed, 4 cells ahead of leaves, 7 ahead of sinks
   eco word clock balanced, before the route: 4077 sinks, insertion 2.361 ns, skew 0.341 ns
   eco hold fast: 0 endpoints under 0.030 ns, worst 0.055 ns
   eco before slow: setup -0.293 ns (tns -0.847 ns, 4 endpoints), hold 0.145 ns (tns 0.000 ns, 0 endpoints)
   eco: 3 cells new or resized
   eco: 7 nets to route again
   eco after slow: setup 0.232 ns (tns 0.000 ns, 0 endpoints), hold 0.144 ns (tns 0.000 ns, 0 endpoints)

The final report converted the four coax nets (``[INFO FLW-0996] coax_in[0]: 2 paths of 2.000 um as signal wiring``, and the same for the other three).

Stage times (8 threads): clock tree 3 min 47 s, global route with its repair 4 min 18 s, detailed route 7 min 39 s, antenna rounds and route fill 3 min 24 s, word-clock step 3 min 28 s, routed repair 3 min 42 s, final report 2 min 50 s.

Sign-off
========

``signoff run signoff/mookaite_chip.toml -j 8``, called by ``make signoff``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       16 of 16 items passed
   OPEN  parasitics   0 of 3 items passed   (12 of 39024 loaded nets: avdd and avss, special wiring;
                                             coax_in, whose ports lie on the bond pads)
   OPEN  routing      6 of 7 items passed   (top_layer: the 60 port nets at the bond pads)
   SIGNOFF OPEN mookaite_chip (not signed off): 29 passed; open: routing, parasitics;
         not applicable: lock, frozen, levels

The density rules pass with the fill of R31: the deck ran 591 rules with density and found no marker.
LVS compared 330,952 instances, 39,758 nets and 64 ports.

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

Other figures from the same report: 30,475 logic cells, 664,023 um2 of placed cells, 2.005 m of wire, 0 router violations, power 242.2 mW on the workload at the typical corner (pads 122.9 mW, macros 48.4 mW), drop 1.32% on ``VDD`` and 1.25% on ``VSS``, both at the front end, bench 17 of 17 items.

.. list-table:: Coax inputs from the stub to the front-end pin, sign-off's extraction
   :header-rows: 1

   * - net
     - resistance
     - capacitance, slow
     - capacitance, fast
   * - ``coax_in[0]``
     - 10.20 ohm
     - 2.02 fF
     - 1.59 fF
   * - ``coax_in[1]``
     - 10.20 ohm
     - 2.07 fF
     - 1.63 fF
   * - ``coax_in[2]``
     - 9.95 ohm
     - 2.02 fF
     - 1.59 fF
   * - ``coax_in[3]``
     - 9.95 ohm
     - 2.02 fF
     - 1.59 fF

Own checks
==========

``make own-checks``, called by ``make signoff``: every check passes, with R28's figures.

.. code-block:: text

   reset check (netlist): PASS
   floorplan check: PASS            (four chains of 1205, 1205, 1204 and 1204 flops)
   scan shift check: PASS
   clock report, sign-off's extraction:
     word_clk slow: 4077 sinks, insertion 2.358 ns, skew 0.336 ns, derated spread 0.563 ns
     word_clk budgets: insertion within 2.4 ns, skew within 0.4 ns
     out_data slow: 33 bus registers clocked within 0.113 ns, 4.615 ns after out_clk; out_fwd_clk pin 4.827 ns; lag 3.454 to 4.175 ns
     word_clk fast: 4077 sinks, insertion 1.121 ns, skew 0.228 ns, derated spread 0.333 ns
     out_data fast: 33 bus registers clocked within 0.034 ns, 1.960 ns after out_clk; out_fwd_clk pin 1.996 ns; lag 1.288 to 1.766 ns
   VDD: 55 front-end points (1 terminal, 54 strap nodes), terminal drop 15.89 mV (1.324 %), worst drop 17.53 mV (1.460 %)
   VSS: 55 front-end points (1 terminal, 54 strap nodes), terminal rise 15.03 mV (1.252 %), worst rise 17.26 mV (1.439 %)
   ir front end: PASS (at most 3 % of 1.200 V)
   capture timing: PASS             (36, 37 and 37 hold misses between roots, all masked, 0 not masked)
   front-end windows: PASS, 9 windows for each of 6 rules

Release and record runs
=======================

On the same build, ``signoff run --release`` (R35, 7 jobs, 1,079 s) and ``signoff run --record`` (R36, 7 jobs, 1,078 s) then ran side by side, each into a folder of its own, with nothing else writing the build.

.. code-block:: text

   R35: FAIL  routing      6 of 7 items passed
        FAIL  parasitics   0 of 3 items passed
        SIGNOFF FAIL mookaite_chip (not signed off): 29 passed; failed: routing, parasitics;
              not applicable: lock, frozen, levels
   R36: SIGNOFF OPEN mookaite_chip (not signed off): 28 passed; open: routing, parasitics;
              not applicable: lock, frozen, levels, record

A release run allows no open row, so the two rows of the command's faults fail it, and release 1.1 is therefore not signed off.
R36 wrote ``runs/signoff.csv``.

After the build
===============

``make risk-report handoff layout-picture`` then ran in the same folder (121 s).
The finish target found its inputs unchanged and was not called again.
The risk report's output at both corners is in ``runs/r34_risk_report_slow.txt`` and ``runs/r34_risk_report_fast.txt``; it finds no negative slack and gives R28's figures to the picosecond.
Every hand-off view passed its read-back check, and the pad list's check passed with 84 leads; the manifest is ``runs/r34_handoff_manifest.txt`` and the picture of the sealed and filled layout ``runs/r34_routed.png``.
The CI dry run of the same commit is R37 (708 s, passed).
