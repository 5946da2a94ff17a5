====
Runs
====

Slacks are at the slow corner in ``func``; hold is at the fast corner.
Area is the placed standard-cell area, or its share of the core less the front end and its band.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - R01
     - synthesis, 8 to 12 echo taps
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 469,440 logic cells at 11 taps
   * - R03
     - detailed placement
     - +0.537
     - 0
     - not repaired
     - not routed
     - not run
     - 55.2% of the L
   * - R04
     - global route (trial)
     - -0.03
     - not recorded
     - not repaired
     - 0
     - not run
     - not recorded
   * - R05
     - clock trees, from R03's flow on a clean build
     - -2.12 (bus outputs, corners mixed)
     - -55.5
     - -2.93 (bus outputs, corners mixed)
     - not routed
     - not run
     - 61% of the core
   * - R06
     - sealed and filled GDS
     - -0.807 (fast +2.939)
     - -13.0
     - -0.012 (slow -0.059)
     - 0
     - 0 router markers, 0 antenna nets, decks not run
     - 61% of the core

   * - R07
     - detailed placement with four scan chains (CI, clean clone of c3d32c4, 25 min 39 s in all)
     - +0.359
     - 0
     - not repaired
     - not routed
     - not run
     - 30,469 logic cells, 470,771 um2 synthesized

   * - R08
     - sign-off's DRC, LVS and gate-level bench on R06's trial GDS
     - not timed
     - not timed
     - not timed
     - 0
     - density: Activ 34.67%, GatPoly 9.23%, 3 Metal2 windows; LVS 24 of 26
     - as R06
   * - R09
     - sealed and filled GDS of the configured build (chains, head delay lines, out_clk bands)
     - -1.248 (fast +3.004)
     - -39.7
     - -0.005 (slow +0.028)
     - 0
     - 0 router markers, 0 antenna nets after three rounds
     - 61.1% of the core, 656,813 um2 of cells
   * - R10
     - full sign-off of R09 in func and shift at three corners (8b3042f)
     - -2.115 (fast +3.055, shift +3.251)
     - -97.7
     - -0.013 (slow +0.052, shift fast +0.014)
     - 0
     - density rules only (25 markers); LVS 26 of 27, 24 open nets
     - as R09

   * - R11
     - CI from a clean clone of cdfdae3 (20 min 38 s), coverage included
     - +0.488, ideal clocks, equal to R09's placement
     - 0
     - not repaired
     - not routed
     - not run
     - as R09

   * - R12
     - ``make sealed-gds`` from a clean clone of cdfdae3 with an empty home (85 min 11 s on eight threads)
     - as R09
     - as R09
     - as R09
     - 0, the same congestion report as R09
     - the same router iterations as R09 (9,061 down to 0)
     - as R09; its DEF differs from R09's only in 44 net names that carry the RTL file's path

   * - R13
     - parasitic correlation on R09's database, and two routed ECO rounds of sizing and pin swaps on a copy (48 min)
     - -2.115 before, -0.331 after the ECO rounds (2 endpoints)
     - -97.7 before
     - +0.052 slow after
     - not rerouted in full
     - not run
     - as R09

   * - R14
     - placement trials a to f with and without the line writers' regions, from the floorplan; e and f to global routing
     - placed, ideal clocks: -9.727, diverged, -7.777, -2.530, +0.424 (e, no regions), -2.927 (f); e at global routing +0.09
     - placed: -549.6 (a), 0 (e)
     - not repaired
     - e: 0 after 8 extra rounds; f: stopped after 18
     - not run
     - e: 2,826,885 um of wire

   * - R15
     - sign-off's timing checks in the new capture mode on R09's database (11 min 20 s)
     - capture setup passes
     - not summed
     - capture: -0.980 slow, -0.649 typical, -0.486 fast, on the register file
     - as R09
     - not run
     - as R09

   * - R16
     - own Activ and metal fill on R09's sealed GDS, the kit's density deck (13 min 51 s)
     - not timed
     - not timed
     - not timed
     - as R09
     - density: Activ 44.01%, GatPoly 28.32%, 6 windows under 25%, all over the front end
     - as R09

   * - R17
     - ``make signoff`` from a clean clone of 897bd9a (release 1.0, 8,014 s); sign-off in func, shift and capture at three corners; own checks
     - -0.115 (1 endpoint; fast +2.984, shift +3.088)
     - -0.115
     - +0.013 (slow +0.134, shift fast +0.013; capture -0.529 fast, -1.053 slow)
     - 0 after 8 extra rounds; router 0 violations
     - density windows over the front end (6) and 12,880 off-grid fill tiles; LVS clean
     - 661,238 um2, utilisation 61.2%

   * - R18
     - CI from a clean clone of ce46fd1 with an empty home, beside R17 on the same machine (1,597 s), capture mode in the early run
     - +0.424, ideal clocks, equal to R14 e
     - 0
     - not repaired
     - not routed
     - not run
     - as R17

   * - R19
     - sign-off's DRC on R17's sealed GDS refilled by the fixed-origin fill (1,497 s)
     - not timed
     - not timed
     - not timed
     - as R17
     - no fill tile off the grid; the 6 density windows over the front end
     - as R17

   * - R20
     - the routed repair stage with ``repair_design`` on R17's routed database (3,544 s), then the antenna fallback on its output
     - -0.115 before, -0.665 after (37 endpoints)
     - -12.7 after
     - +0.131 slow after
     - 1 antenna net after three diode rounds, 0 after the fallback
     - not run
     - 35 buffers added

   * - R21
     - from the clock tree on, with leaf moves, the spi_sck test root and the repair margins; a: stopped before the routed repair; b: through sign-off (2,242 s)
     - a: -0.228 (flow's extraction); b: +0.519
     - b: 0
     - b: -0.030 fast on one scan input; capture passes elsewhere
     - b: 0; router 0 violations; antenna 0
     - b: density windows over the front end (6); LVS clean
     - b: 663,815 um2

   * - R22
     - from the clock tree on, with leaf splits and the routed repair stage's hold list and net splits; sign-off with ``--record`` (2,252 s): SIGNOFF OPEN; own checks pass (622 s)
     - +0.300 (typical +2.189, fast +3.013; shift and capture +3.181)
     - 0
     - +0.051 (slow +0.145; shift and capture fast +0.055)
     - 0; router 0 violations; antenna 0
     - density windows over the front end (6); LVS clean
     - 663,896 um2, utilisation 61.3%

   * - R23
     - CI from a clean clone of a7b7084 with an empty home, beside R22's flow on the same machine (1,485 s)
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17

   * - R24
     - CI from a clean clone of 2871f41 (R22's record and documents) with an empty home (1,495 s)
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17

   * - R25
     - R22's stages to the detailed route with the routed repair stage of 39c5d84, which balances the word clock first; ``make signoff`` (6 jobs): SIGNOFF OPEN, 29 passed (record within 2%); own checks pass; word clock on sign-off's extraction 2.358 ns insertion, 0.336 ns skew
     - +0.232 (typical +2.192, fast +3.016; shift and capture +3.181)
     - 0
     - +0.051 (slow +0.144; shift and capture fast +0.055)
     - 0; router 0 violations; antenna 0
     - density windows over the front end (6); LVS clean
     - 664,023 um2, utilisation 61.3%

   * - R26
     - clean clone: ``make route`` at d979d47 (4,040 s), then ``make signoff`` of 39c5d84 (8 jobs, 4,826 s) on a machine of the same kind that was shut down before its results were kept: SIGNOFF OPEN, 28 passed, open only the five rows of the command's faults; the routed repair stage gave R25's figures to the picosecond
     - +0.232
     - 0
     - +0.051
     - 0
     - as R25
     - as R25

   * - R27
     - CI from a clean clone of 39c5d84 with an empty home (1,572 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17

   * - R28
     - clean clone of 39c5d84, ``make signoff`` (8 jobs) from an empty build folder with an empty home, 3,284 s: SIGNOFF OPEN, 28 passed (record within 2% of R22's figures), open only the five rows of the command's faults; own checks pass; word clock 2.358 ns and 0.336 ns on sign-off's extraction
     - +0.232 (typical +2.192, fast +3.016; shift and capture +3.181)
     - 0
     - +0.051 (slow +0.144; shift and capture fast +0.055)
     - 0; router 0 violations; antenna 0
     - density windows over the front end (6); LVS clean
     - 664,023 um2, utilisation 61.3%

   * - R29
     - ``signoff run --record`` on R28's build: a first run (R29a) read the layout while ``make handoff`` was writing it again, and failed on the density rules of the unfilled layout; the second (R29b, 1,076 s) gave SIGNOFF OPEN, 27 passed, and wrote ``runs/signoff.csv``
     - +0.232
     - 0
     - +0.051
     - 0
     - R29a: 13 density rules of the unfilled layout; R29b: as R28
     - as R28

   * - R30
     - CI from a clean clone of cafd326 (R28's record) with an empty home (750 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17

   * - R31
     - density budget of the windows over the front end and the new fill, on the sealed GDS of 425fde1's build; the kit's density deck and fill tables
     - not timed
     - not timed
     - not timed
     - as R28
     - density: no window outside its limits (6 below 25% before), Activ 45.11%, Metal2 53.10%, Metal3 53.41%; no fill marker, none off the grid
     - as R28

   * - R32
     - bench: sign-off's bench and mutants checks on the RTL with the ``test_clock`` run (12 runs, 4 jobs, 152 s): all runs pass, mutants 29 of 30 (96.7%), control 20 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not synthesized

   * - R33a
     - sign-off of a build with the analog supplies as supply nets and the chip's ``avdd`` and ``avss`` ports kept (``make signoff``, fill of 425fde1): failed, the final netlist lacks those ports, and disconnected bond pads shorted the coax nets
     - +0.232
     - 0
     - +0.051
     - as R28
     - density windows as R28
     - as R28

   * - R33b
     - the same without the ports: SIGNOFF FAIL, 24 passed; the bench of gatesim, power and ir does not build (an analog supply pad's pin on an undeclared supply net); LVS and grid pass; the analog supplies went back to signal nets
     - +0.232
     - 0
     - +0.051
     - as R28
     - density windows as R28
     - as R28

   * - R34
     - release 1.1, clean clone of 7764129, empty build folder and home, ``make signoff`` (3,884 s): SIGNOFF OPEN, 29 passed, open only ``parasitics`` and ``routing:top_layer``; own checks pass
     - +0.232
     - 0
     - +0.051
     - 0 router violations
     - 0
     - 664,023 (61.3%)

   * - R35
     - ``signoff run --release`` on R34's build (1,079 s): SIGNOFF FAIL, 29 passed, failed only ``routing`` and ``parasitics``, the two rows of the command's faults, which a release may not leave open
     - as R34
     - as R34
     - as R34
     - as R34
     - as R34
     - as R34

   * - R36
     - ``signoff run --record`` on R34's build, beside R35 (1,078 s): SIGNOFF OPEN, 28 passed, open ``routing`` and ``parasitics``; wrote ``runs/signoff.csv``
     - as R34
     - as R34
     - as R34
     - as R34
     - as R34
     - as R34

   * - R37
     - CI from a clean clone of 7764129 with an empty home (708 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17

   * - R38
     - CI from a clean clone of 7ad0ec7 (R34 to R37's records) with an empty home (733 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R39
     - the release 1.2 ECO on a copy of R34's build, ``make eco-signoff``: SIGNOFF FAIL, 30 passed, failed ``routing`` and ``parasitics`` (the command's faults) and ``record`` (no ECO row yet); own checks pass; 699 cells added, 515 removed, 0 moved, 1,991 nets rerouted
     - +0.227
     - 0
     - +0.051
     - 0 router violations
     - 0
     - 667,117
   * - R40
     - ``signoff run --only parasitics,routing`` on R34's database with the command's present version: the same two open items, the coax inputs no longer read as partial
     - as R34
     - as R34
     - as R34
     - as R34
     - not run
     - as R34
   * - R41
     - ``signoff run signoff/mookaite_chip_eco.toml --record`` on R39's build: SIGNOFF OPEN, 30 passed, open only ``routing`` and ``parasitics``; wrote the ECO's rows of ``runs/signoff.csv``
     - as R39
     - as R39
     - as R39
     - as R39
     - 0
     - as R39
   * - R42
     - CI from a clean clone of efd5620 (the ECO's scripts, with ``make eco-unit`` and ``make eco-bench``) with an empty home (779 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R43
     - ``signoff run signoff/mookaite_chip.toml`` and ``make own-checks`` on a copy of R34's build, with release 1.1's configuration drawn from ``signoff/mookaite_chip.common.toml``: SIGNOFF OPEN, 30 passed (lock and record included), open only ``routing`` and ``parasitics``; own checks pass
     - +0.232
     - 0
     - +0.051
     - 0 router violations
     - 0
     - as R34
   * - R44
     - release 1.2, clean clone of 891abcb with the lock beside it, empty build folder and home, ``make eco-signoff`` (5,251 s; the ECO 22 min 41 s): SIGNOFF OPEN, 31 passed, open only ``parasitics`` and ``routing:top_layer``; own checks pass; 699 cells added, 515 removed, 0 resized, 0 moved, 1,991 nets rerouted
     - +0.227
     - 0
     - +0.051
     - 0 router violations
     - 0
     - 667,117 (61.4%)
   * - R45
     - ``signoff run signoff/mookaite_chip_eco.toml --release`` on R44's build (1,224 s): SIGNOFF FAIL, 31 passed, failed only ``routing`` and ``parasitics``, the rows of the command's faults
     - as R44
     - as R44
     - as R44
     - as R44
     - as R44
     - as R44
   * - R46
     - ``signoff run signoff/mookaite_chip_eco.toml --record`` on R44's build, beside R45 (1,203 s): SIGNOFF OPEN, 30 passed, open ``routing`` and ``parasitics``; ``runs/signoff.csv`` unchanged; then ``make eco-handoff eco-picture`` (108 s): 20 views read back, pad list 84 leads
     - as R44
     - as R44
     - as R44
     - as R44
     - as R44
     - as R44
   * - R47
     - CI from a clean clone of 357acde (release 1.2's records) with an empty home (855 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R48
     - first build of revision 2.0 (``make signoff JOBS=8`` in a copy of the working tree at deb0c61): SIGNOFF FAIL on ``electrical`` (slew 2.519 ns against 2.507 on one ``sg13g2_a21oi_1``), ``faults`` and ``record``; word clock 2.411 ns over its 2.4 ns budget; see ``runs/r48_spare_build.rst``
     - +0.560
     - 0
     - +0.033
     - 0 router violations
     - 0
     - 6.9623e+05 as sign-off printed it (spare cells included)
   * - R49
     - revision 2.0, clean clone of bff9a8d with the lock beside it, empty build folder and home, ``make signoff JOBS=8`` (4,238 s): SIGNOFF OPEN, 30 passed, open only ``parasitics`` and ``routing:top_layer``; own checks pass; 60 spare islands, 2,640 spare cells; word clock 2.359 ns and 0.330 ns; see ``runs/r49_release_build.rst``
     - +0.560
     - 0
     - +0.033
     - 0 router violations
     - 0
     - 696,082 (30,264 of spare cells; utilisation 62.1%)
   * - R50
     - ``signoff run --release`` on R49's build: SIGNOFF FAIL, 30 passed, failed only ``routing`` and ``parasitics``, the rows of the command's faults
     - as R49
     - as R49
     - as R49
     - as R49
     - as R49
     - as R49
   * - R51
     - ``signoff run --record`` on R49's build, beside R50: SIGNOFF OPEN, 29 passed, open ``routing`` and ``parasitics``; wrote ``runs/signoff.csv``
     - as R49
     - as R49
     - as R49
     - as R49
     - as R49
     - as R49
   * - R52
     - metal-only trial on R49's final database (``make metal-trial JOBS=4``): ``REVISION`` 0x0201 and a spare strong buffer on a 300 um net; 5 nets rerouted, 39,703 held; 0 cells added, removed, resized or moved; frozen with ``base_layers``, antenna, timing checks but ``parasitics``, DRC and LVS pass; see ``runs/r52_metal_trial.rst``
     - +0.560
     - 0
     - +0.033
     - 0 router violations
     - 0
     - as R49
   * - R53
     - CI from a clean clone of bff9a8d with an empty home (605 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R54
     - ``make handoff`` on R49's build (29 s): 20 views read back, pad list 84 leads; ``signoff run --only routing,parasitics`` there with signoff 1.6d (125 s): the two ``tool:`` rows fail as before
     - as R49
     - as R49
     - as R49
     - as R49
     - as R49
     - as R49
   * - R55
     - on R52's trial: ``--only frozen,goals,routing,parasitics`` with the trial's pending rows (routing and parasitics OPEN), ``make metal-goals`` (frozen, size, bench, placement, goals PASS), ``make metal-base-layers`` (33 layers below Metal1 and above Metal5 identical, 86 s), the trial's faults; the risk report on R49's database (``runs/r49_risk_report_*.txt``)
     - as R52
     - as R52
     - as R52
     - as R52
     - as R52
     - as R52
   * - R56
     - CI from a clean clone of a824862 (revision 2.0's records) with an empty home (779 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R57
     - release 2.1's change on a copy of R49's final database: dry run (23 spares in 5 islands), ``make metal-edit JOBS=8`` (3 rounds, 70 nets rerouted, 39,660 held, timed in func, shift and capture at both corners), ``make metal-build``; the metal configuration's sign-off of that rehearsal (equiv, rtl, frozen, goals, timing, DRC and LVS pass), ``metal-compare``, ``metal-base-layers`` and ``metal-own-checks`` pass; see ``runs/r57_bc_control_edit.rst``
     - +0.560
     - 0
     - +0.033
     - 0 router violations
     - 0
     - as R49
   * - R58
     - ``make metal-fault-equiv``: the change with link 3's clear gate left out; ``equiv`` fails on ``bc_done[3]`` alone
     - not timed
     - not timed
     - not timed
     - 0 router violations
     - not run
     - as R49
   * - R59
     - ``make signoff JOBS=8`` from a clean clone of e433fa6 (release 2.1) with the lock beside it and an empty home (7,014 s, exit 0): revision 2.0 rebuilt, SIGNOFF OPEN, 30 passed; release 2.1's change (3 rounds, 70 nets rerouted, 39,660 held, 0 cells added, removed, resized or moved), SIGNOFF OPEN, 31 passed, open only ``routing`` and ``parasitics``; every own check passes on both databases; see ``runs/r59_release_build.rst``
     - +0.560
     - 0
     - +0.033
     - 0 router violations
     - 0
     - 696,082 (30,264 of spare cells; utilisation 62.1%)
   * - R60
     - CI from a clean clone of f162fd1 (release 2.1's scripts) with an empty home (1,061 s, beside R59), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R61
     - ``signoff run --release`` on R59's build: ``mookaite_chip`` SIGNOFF FAIL, 30 passed, failed only ``routing`` and ``parasitics``; ``mookaite_chip_metal`` SIGNOFF FAIL, 31 passed, failed only the same two, since a release allows no open row
     - as R59
     - as R59
     - as R59
     - as R59
     - as R59
     - as R59
   * - R62
     - ``signoff run --record`` on R59's build: ``mookaite_chip`` SIGNOFF OPEN, 29 passed, ``runs/signoff.csv`` unchanged; ``mookaite_chip_metal`` SIGNOFF OPEN, 30 passed, open only the same two; ``runs/signoff.csv`` unchanged for both, so R57's rows stand
     - as R59
     - as R59
     - as R59
     - as R59
     - as R59
     - as R59
   * - R63
     - ``make metal-handoff metal-picture`` on R59's build (143 s): 20 views of release 2.1 read back (``runs/r59_handoff_manifest.txt``), used spares marked (``runs/r59_spares.png``)
     - as R59
     - as R59
     - as R59
     - as R59
     - as R59
     - as R59
   * - R64
     - CI from a clean clone of 51068f0 (release 2.1's records) with an empty home (904 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R65
     - ``make signoff JOBS=8`` from a clean clone of e076503 (revision 3.0's start: release 2.1's function in the RTL, ``REVISION`` 0x0300), fast-forwarded to cc16d07 before its sign-off run, with the lock beside it and an empty home (4,208 s): SIGNOFF FAIL, 29 passed, failed only ``record`` against revision 2.0's figures, open only ``routing`` and ``parasitics``; every own check passes; see ``runs/r65_release_build.rst`` and ``runs/r65_power_picture.rst``
     - +0.436
     - 0
     - +0.040 (+0.024 at the slow corner)
     - 0 router violations
     - 0
     - 693,168 (2,596 spare cells in 59 islands; utilisation 62.1%)
   * - R66
     - ``signoff run --record`` on R65's build: SIGNOFF OPEN, 29 passed, open only ``routing`` and ``parasitics``; ``runs/signoff.csv`` takes revision 3.0's figures
     - as R65
     - as R65
     - as R65
     - as R65
     - as R65
     - as R65
   * - R67
     - four mutant draws on the RTL before and after the survivors' tests (default, ``--seed 2``, 3 and 4): 29, 26, 25 and 23 of 30 before, 29, 29, 27 and 27 after; see ``runs/r67_mutant_draws.rst``
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - R68
     - the bench to be held fixed (7cde086): 12 runs pass, coverage 99.4% / 98.6%, mutants 29, 29, 27 and 27 of 30 in the four draws; see ``runs/r68_bench_lock.rst``
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - R69
     - ``make signoff JOBS=8`` from a clean clone of 7cde086 (the bench to be held fixed) with the lock beside it and an empty home (4,259 s, exit 0): SIGNOFF OPEN, 30 passed, open only ``routing`` and ``parasitics``; every own check passes; every layout figure equals R65's; see ``runs/r69_release_build.rst``
     - +0.436
     - 0
     - +0.040 (+0.024 at the slow corner)
     - 0 router violations
     - 0
     - as R65
   * - R70
     - CI from a clean clone of b248669 (the bench of 7cde086 and R68's records) with an empty home (1,115 s, beside R69), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R71
     - CI from a clean clone of b134c37 (R69's records, risk report and README) with an empty home (1,169 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R72
     - the tree stage's word-clock estimate on R69's ``4_cts.odb`` against R69's routed database before the routed repair: a global route with fitted RC factors in place of the Metal4 placement estimate, 25 of 27 taps within 0.05 ns, the other two 0.051 and 0.052 ns off (before, up to 0.234 ns on a mean and 0.286 ns on a latest sink); tree stage 2.534 / 0.548 ns, over 2.3 / 0.3 ns; see ``runs/r72_clock_estimate.rst``
     - as R69
     - as R69
     - as R69
     - as R69
     - as R69
     - as R69
   * - R73
     - tree stage of four leaf options on R69's placement: core power 70.27 (R69's tree), 62.17 (``buf_4`` leaves), 52.93 and 52.90 mW (``buf_2`` leaves, no ``buf_16`` in the list; with taps over the first level and leaf balancing), insertion / skew down to 2.087 / 0.366 ns; see ``runs/r73_clock_tree_options.rst``
     - as R69
     - as R69
     - as R69
     - as R69
     - as R69
     - as R69
   * - R74
     - the gated RTL (37 new clock gates): unit benches, locked bench, ``make revision-equiv`` and its saturation fault, scan shift with and without a test enable tied low, four mutant draws (29, 29, 27 and 26 of 30; 20, 19, 17 and 20 of 20), and the tree stage on the gated placement; see ``runs/r74_gated_rtl.rst``
     - not timed
     - not timed
     - not repaired
     - not routed
     - not run
     - as R75
   * - R75
     - sign-off, clean-clone ``make signoff`` of 24ce4d1 (5,055 s): SIGNOFF FAIL on ``electrical`` (one trunk node at 11 loads), ``goals`` (fast hold +0.047 ns), ``faults`` and ``record``; core power 48.31 mW; word clock 2.114 / 0.402 ns routed; see ``runs/r75_release_build.rst``
     - +0.361
     - 0
     - +0.047 (+0.259 slow)
     - 0
     - 0
     - 651,540
   * - R76
     - tree stage only, R75's placement with a late branch skipping full trunk nodes and three bus trims: clock report tree mode 2.073 / 0.294 ns (derated 0.496 ns), PASS, largest clock fanout 8; see ``runs/r75_release_build.rst``
     - not timed
     - not timed
     - not repaired
     - not routed
     - not run
     - as R75
   * - R77
     - CI from a clean clone of 8f9ee47 with an empty home (1,219 s, beside R76), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R78
     - sign-off, clean-clone ``make signoff`` of 41f61ea (5,651 s): SIGNOFF FAIL on ``goals`` (setup +0.185 ns slow), ``faults`` and ``record``; every hold goal met (+0.079 ns fast), electrical clean; core power 48.38 mW; word clock 2.316 / 0.550 ns routed against 2.073 / 0.294 ns at the tree stage; see ``runs/r78_release_build.rst``
     - +0.185
     - 0
     - +0.079 (+0.276 slow)
     - 0
     - 0
     - 651,920
   * - R79
     - tree stage only, R78's placement with late branches moved only to trunk nodes within 700 um (H1) or 900 um (H2): the flow's view 2.516 / 0.352 ns and 2.436 / 0.453 ns, both over the tree stage's 2.3 ns; not committed; see ``runs/r78_release_build.rst``
     - not timed
     - not timed
     - not repaired
     - not routed
     - not run
     - as R78
   * - R80
     - CI from a clean clone of 2ce3be1 with an empty home (900 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R81
     - the clock estimate by net class, measured on R75: taps within 0.05 ns of the routed figure 60 of 62 on R75 (was 51) and 48 of 62 on R78 (was 40); tree stage with it on R78's placement, the flow's view after balancing 2.224 / 0.447 ns, clock report tree mode 2.154 / 0.352 ns (FAIL); see ``runs/r78_release_build.rst``
     - not timed
     - not timed
     - not repaired
     - not routed
     - not run
     - as R78
   * - R82
     - the two rows of the pending list run again on R78's final database with signoff 1.6d (``signoff run --only parasitics,routing`` with its own output folder): ``parasitics`` still counts the 12 analog nets ("12 of 38936 loaded nets have no or partial parasitics"), ``routing:top_layer`` the 60 port nets at the bond pads ("60 nets above Metal5"); both stay open
     - as R78
     - as R78
     - as R78
     - as R78
     - as R78
     - as R78
   * - R83
     - tree stage only, R78's placement with the word-clock trunk's middle drop (4272020), 8 threads, 1,422 s: clock report tree mode 1.881 / 0.210 ns, derated 0.396 ns, PASS; see ``runs/r83_middle_drop.rst``
     - not timed
     - not timed
     - not repaired
     - not routed
     - not run
     - as R78
   * - R84
     - clean-clone ``make signoff JOBS=8`` of 18d4ba4 with the lock beside it and an empty home, 5,982 s: SIGNOFF FAIL, 28 passed, failed ``faults`` (the clock report: 5 of 64 taps over 0.05 ns from the estimate, up to 0.117 ns) and ``record``; every goal met, core power 48.30 mW, word clock routed 1.899 / 0.219 / 0.405 ns; see ``runs/r84_release_build.rst``
     - +0.231
     - 0
     - +0.080 (+0.234 slow)
     - 0
     - 0
     - 650,297
   * - R85
     - the clock report's cell comparison widened to every ``word_clk_*`` cell and clock gate, on R84's databases: 416 cells, 0 sized; the planted far tap sized on a copy fails it; see ``runs/r84_release_build.rst``
     - as R84
     - as R84
     - as R84
     - as R84
     - as R84
     - as R84
   * - R87
     - CI from a clean clone of 9889dab with an empty home (1,114 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R86
     - tree stage and detailed route on R84's placement with the long inner clock nets' drivers sized (7166313), 8 threads, 1,340 s and 831 s: tree mode 1.882 / 0.261 ns, PASS; routed slow 1.920 / 0.279 / 0.464 ns; taps over 0.05 ns from the estimate 2 of 64 (largest 0.082 ns); no route-stage repair, fill or sign-off; see ``runs/r86_long_net_drivers.rst``
     - not timed
     - not timed
     - not repaired
     - 0
     - 0 (router)
     - as R84
   * - R88
     - CI from a clean clone of 52ca335 with an empty home (1,053 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R89
     - clean-clone ``make signoff JOBS=8`` of b2d50ef (main's flow with R86's sizing, limits with the slow power corner) with the lock beside it and an empty home, 5,484 s: SIGNOFF FAIL, 28 passed, failed ``faults`` (the clock report: 3 of 64 taps over 0.05 ns) and ``record``; drop 1.334% / 1.263% and core power 39.75 mW at the slow corner; see ``runs/r89_slow_power_corner.rst``
     - +0.238
     - 0
     - +0.081 (+0.230 slow)
     - 0
     - 0
     - not recorded
   * - R90
     - clean-clone ``make signoff JOBS=8`` of 3bc7c99 (release 3.0, the functional repairs), fast-forwarded to 54403eb before its sign-off run, with the lock beside it and an empty home, 5,921 s: SIGNOFF FAIL, 28 passed, failed ``faults`` (the clock report: 3 of 72 taps over 0.05 ns, up to 0.068 ns) and ``record``; every goal met, core power 40.83 mW at the slow corner, word clock routed 1.875 / 0.269 / 0.453 ns; see ``runs/r90_functional_repairs_build.rst``
     - +0.438
     - 0
     - +0.074 (+0.197 slow)
     - 0
     - 0
     - 672,636
   * - R91
     - ``signoff run --record`` on R90's database, its clone fast-forwarded to 1865611 (pending rows for the clock report and its two faults), 8 threads: SIGNOFF OPEN, 28 passed, open ``routing``, ``parasitics`` and ``faults``; ``runs/signoff.csv`` written
     - as R90
     - as R90
     - as R90
     - as R90
     - as R90
     - as R90
   * - R92
     - four mutant draws on the repaired RTL and bench: default 29/30 and 20/20, ``--seed 2`` 29/30 and 19/20, ``--seed 3`` 27/30 and 17/20, ``--seed 4`` 27/30 and 20/20; see ``runs/r92_mutant_draws.rst``
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - R93
     - R90's late word-clock taps traced stage by stage on its tree-stage and routed databases: one long leaf net (+0.043 ns) and the lower band's stages below the middle drop (5 to 7% slow); see ``runs/r93_tap_trace.rst``
     - as R90
     - as R90
     - as R90
     - as R90
     - as R90
     - as R90
   * - R94
     - CI from a clean clone of 469356a with an empty home (1,278 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R95
     - four mutant draws on the bench with the reset cases for R92's survivors (2fe300a): default 30/30 and 20/20, ``--seed 2`` 30/30 and 20/20, ``--seed 3`` 27/30 and 20/20, ``--seed 4`` 28/30 and 20/20, coverage 99.46% / 98.37%; see ``runs/r95_mutant_draws.rst``
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - R96
     - CI from a clean clone of 2fe300a with an empty home (1,230 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R97
     - ``signoff run --only routing,parasitics`` with signoff 1.6d on R90's final database: ``routing`` 6 of 7 items passed, ``top_layer`` open on the same 60 port nets at the bond pads, ``parasitics`` open on the same 12 analog nets, at each corner; the two ``tool:`` rows stand
     - as R90
     - as R90
     - as R90
     - 0
     - not run
     - as R90
   * - R98
     - ``make hunt-odds`` at 4494395, wrong-alignment locks on k repeated random blanking words: revision 3.0's rule 1.874e-4 (k = 2), 3.70e-7 (3), 3.3e-8 (4); revision 4.0's 0, 0, 3.3e-8; a 2-bit counter in pixel bit 0, 8.8e-4 (k = 4) with either rule; see ``runs/r98_hunt_odds.rst``
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - R99
     - ``make signoff`` of revision 4.0 with full-data history from a clean clone of 6ca19b5, resumed after two stops in the tree stage and one in the finishing stages, and ``signoff run --record`` at 8bb53b2: SIGNOFF FAIL, 27 passed, failed ``gatesim`` (the bench's wire position) and ``faults`` (floorplan check on utilization 52.8%, clock report); core power 41.96 mW, tree stage 2.196 / 0.389 ns; see ``runs/r99_revision_4_build.rst``
     - +0.441
     - 0
     - +0.080
     - 0
     - clean
     - 698,586
   * - R100
     - CI from a clean clone of 8bb53b2 with an empty home (1,360 s), failed at the floorplan check: starting utilization over the L 52.8%, above 52%
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R101
     - CI from a clean clone of 7a03469 with an empty home (1,206 s), passed; starting utilization over the L 52.3%
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R102
     - mutant draws ``--seed 2``, ``--seed 3`` and ``--seed 4`` on main at f446911, 3 jobs each: 30/30 and 19/20, 27/30 and 19/20, 28/30 and 20/20; control survivors in the gearbox: ``frame_gearbox.v:132`` (a failing frame leaves the count at 2) and ``frame_gearbox.v:69`` (``first_passing`` stuck at 0)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - R103
     - bench cases for R102's survivors and R95's ``phase_loop.v:44`` (hunts with a failing frame in ``frame_lock``, quarter-bit steps in ``alignment``), draws at f79882c: ``--seed 2`` 30/30 and 20/20, ``--seed 3`` 28/30 and 20/20; survivors are two registers never reset; see ``runs/r103_mutant_cases.rst``
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - R104
     - ``make signoff`` of main's revision 4.0 (8-bit signatures) from a clean clone of 9617ef3: SIGNOFF FAIL, 26 passed, failed ``electrical`` (three one-load nets across SRAM rows, up to 2.665 ns of slew), ``goals`` (slow setup +0.166 ns) and ``record``; tree stage 2.140 / 0.395 ns, routed 2.165 / 0.409 / 0.613 ns; then the routed repair of 70316fb on its database: 28 passed, failed only ``record``, slow setup +0.290 ns; see ``runs/r104_signature_build.rst``
     - +0.290 (+0.166 before the repair)
     - 0
     - +0.079
     - 0
     - clean
     - 677,067
   * - R105
     - release 4.0: ``make sealed-gds`` from a clean clone of d024fb7 (routed repair and tree-stage trim), fast-forwarded to cb4af7d, then ``make views-check`` and ``signoff run --record``: SIGNOFF OPEN, 28 passed, open ``routing``, ``parasitics`` and ``faults`` on their rows; tree stage 2.165 / 0.227 ns (PASS), routed 2.227 / 0.286 / 0.503 ns, 64 of 73 taps within 0.05 ns of the estimate; core power 41.60 mW; see ``runs/r105_release_build.rst``
     - +0.317
     - 0
     - +0.079
     - 0
     - clean
     - 678,134
   * - R106
     - CI from a clean clone of 4144251 with an empty home (1,355 s), passed; default draw 30/30 and 20/20, coverage 99.46% / 98.38%
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17
   * - R107
     - CI from a clean clone of 0b2d4ce, release 4.0's documents and records, with an empty home (1,282 s), passed
     - as R18
     - 0
     - not repaired
     - not routed
     - not run
     - as R17

R02 is the first run of the top-level bench and has no layout figures, nor has R32.
R33a and R33b ran in the build folder of a working copy and are recorded in ``runs/r33_analog_supplies.rst``.
R09's slacks are the project's clock report on the flow's extraction, and R10's are sign-off's, with the slow corner at its maximum RC.
R07 is the CI script's own run; its floorplan check (chains included), early sign-off and scan shift simulation passed.
From R06 on, slacks are read with one corner loaded at a time on extracted parasitics, and the other corner's are given in parentheses.
