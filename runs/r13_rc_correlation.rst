======================================================
R13: parasitic correlation and the routed repair stage
======================================================

R10 failed setup at the slow corner by 2.115 ns on 104 endpoints.
A hundred of them are line-writer registers of links 3 and 1 on ``word_clk``, and four are read pointers of line reader 3 on ``out_clk`` (-0.616 ns at worst).
Their worst nets run from one side of the lower SRAM row to the other and detour round it on Metal4 and Metal5.
The global route had estimated the worst path at +0.81 ns, the flow's own extraction gave -1.248 ns and sign-off -2.115 ns.
This run compares the three net by net, corrects the flow's layer RC and extraction corner, reduces the crash of the routed repair to its cause, and tries a repair stage on a copy of R09's routed database.

Correlation
===========

``scripts/rc_correlation.tcl`` takes the 100 ``word_clk`` setup paths that miss at sign-off's slow corner and ranks the nets on them by stage delay (the driver's delay and the wire's).
For the 20 worst nets it reads the total resistance and capacitance from three sources, with coupling counted as ground as the timer does:

- the global-route estimate (``estimate_parasitics -global_routing`` on R09's ``5_1_grt.odb``),
- the flow's extraction (R09's ``6_final.spef``),
- sign-off's extraction at the slow corner (R10's ``parasitics/slow_1p08V_125C.spef``).

It also times sign-off's worst path through the same pins with each source, and fits a capacitance per um for each layer, and a resistance per um and per cut, over every routed net longer than 200 um against sign-off's SPEF.
The table was made with

.. code-block:: text

   OUT=build/rc_dev/before openroad -no_init -threads 4 -exit scripts/rc_correlation.tcl
   OUT=build/rc_dev/after LAYER_RC=flow/layer_rc.tcl FLOW_SPEF=build/rc_dev/eco/input/slow.spef \
     openroad -no_init -threads 4 -exit scripts/rc_correlation.tcl

Each run takes 80 s. The second one reads the flow's extraction written at the slow corner by ``flow/eco_extract.tcl``.

Causes
------

The flow's extraction and sign-off's are the same.
Both use the kit's OpenRCX rules and 20 ohm a cut, and past the header the two SPEF files are identical byte for byte.
Sign-off's slow-corner file only declares ``*C_UNIT 1.12 PF`` (its maximum RC), and its fast-corner file ``0.88``, with the resistance unchanged.
The flow times its nominal SPEF at the slow corner, which accounts for the whole step from -1.248 to -2.115 ns.

The estimate differs in its layer values.
The platform's ``setRC.tcl`` gives the wires 3.5 to 6 times the rules' resistance on Metal2 and Metal3, 1.4 to 1.6 times on Metal4 and Metal5, and the vias a tenth of theirs.
It also gives Metal5 half the capacitance that the extraction finds:

.. code-block:: text

   layer fit on 1596 routed nets of over 200.0 um, sign-off's slow corner
   layer       length mm    C fF/um   R ohm/um|cut
   Metal2           99.8     0.1376          0.436
   Metal3          282.2     0.1925          0.443
   Metal4          222.8     0.1641          0.433
   Metal5          346.2     0.1890          0.441
   Via1        7214 cuts                    20.015
   Via2       10629 cuts                    20.051
   Via3        5721 cuts                    20.040
   Via4        4495 cuts                    20.217

.. list-table::
   :header-rows: 1

   * - layer
     - platform R (ohm/um or ohm)
     - rules R
     - platform C (fF/um)
     - fitted C, nominal
   * - Metal2
     - 2.535
     - 0.44
     - 0.169
     - 0.123
   * - Metal3
     - 1.543
     - 0.44
     - 0.183
     - 0.172
   * - Metal4
     - 0.631
     - 0.44
     - 0.166
     - 0.147
   * - Metal5
     - 0.684
     - 0.44
     - 0.086
     - 0.169
   * - Via1 to Via4
     - 2
     - 20
     -
     -

The global route sees the detour round the SRAM row: its lengths on the worst nets were within about 10% of the routed ones, judged by the resistance after the fix.

Fix
---

``flow/layer_rc.tcl`` holds the rules' resistance, 20 ohm a cut, and the fitted capacitance at nominal RC.
For each corner in ``CORNERS`` it scales the capacitance as the extraction corners do (slow 1.12, typical 1.0, fast 0.88), for the layers and for the placement estimate's wire values.
ORFS loads it with ``LAYER_PARASITICS_FILE``, which the stage scripts read through ``load.tcl``.
The stock detailed placement script sources the platform's ``setRC.tcl`` on its own, so that stage keeps the platform's values.

``flow/eco_extract.tcl`` writes the flow's extraction once per corner.
It scales the extracted capacitance by 1.12 for the slow corner and by 0.88 for the fast one (``adjust_rc``, whose factors apply to the extracted values each time, not to the last adjusted ones).
Its slow-corner SPEF of R09 equals sign-off's value for value.

Before and after
----------------

Ratios are to sign-off's slow-corner figure, before and after the fix.
The stage delay, length and sign-off's figures are R10's, and ``cc`` is the share of sign-off's capacitance that is coupling.

.. list-table::
   :header-rows: 1

   * - net
     - stage (ns)
     - routed (um)
     - R sign-off (ohm)
     - R estimate
     - C sign-off (fF)
     - C estimate
     - C flow
     - cc (%)
   * - ``_23545_``
     - 3.078
     - 1250
     - 891
     - 1.04 / 0.90
     - 293.1
     - 0.45 / 0.77
     - 0.89 / 1.00
     - 69
   * - ``_28224_``
     - 3.014
     - 981
     - 632
     - 1.15 / 1.07
     - 249.2
     - 0.45 / 0.72
     - 0.89 / 1.00
     - 75
   * - ``_28231_``
     - 2.915
     - 1042
     - 700
     - 1.14 / 1.06
     - 240.8
     - 0.49 / 0.79
     - 0.89 / 1.00
     - 68
   * - ``_28214_``
     - 2.535
     - 1070
     - 873
     - 0.92 / 0.95
     - 205.5
     - 0.59 / 0.95
     - 0.89 / 1.00
     - 56
   * - ``_24854_``
     - 2.029
     - 1246
     - 909
     - 1.00 / 0.98
     - 243.5
     - 0.55 / 0.94
     - 0.89 / 1.00
     - 53
   * - ``u_core.u_link3.u_line_writer.line_active``
     - 1.699
     - 1390
     - 1155
     - 1.81 / 1.02
     - 275.3
     - 0.75 / 0.91
     - 0.89 / 1.00
     - 56
   * - ``_26634_``
     - 1.579
     - 810
     - 778
     - 1.14 / 1.01
     - 191.6
     - 0.63 / 0.77
     - 0.89 / 1.00
     - 65
   * - ``net9965``
     - 1.463
     - 1172
     - 1380
     - 0.81 / 1.00
     - 244.2
     - 0.61 / 0.88
     - 0.89 / 1.00
     - 56
   * - ``net10012``
     - 1.370
     - 1148
     - 827
     - 1.39 / 1.00
     - 258.2
     - 0.62 / 0.82
     - 0.89 / 1.00
     - 68
   * - ``net10017``
     - 1.320
     - 1416
     - 944
     - 1.07 / 1.01
     - 244.0
     - 0.60 / 1.08
     - 0.89 / 1.00
     - 45
   * - ``net9998``
     - 1.214
     - 1136
     - 1283
     - 0.95 / 1.09
     - 222.7
     - 0.72 / 0.95
     - 0.89 / 1.00
     - 52
   * - ``_24856_``
     - 1.194
     - 1221
     - 1120
     - 1.17 / 1.06
     - 275.1
     - 0.63 / 0.83
     - 0.89 / 1.00
     - 65
   * - ``net9980``
     - 1.179
     - 910
     - 1043
     - 0.99 / 1.12
     - 199.7
     - 0.67 / 0.83
     - 0.89 / 1.00
     - 61
   * - ``_26611_``
     - 1.178
     - 887
     - 1113
     - 0.70 / 0.99
     - 209.3
     - 0.52 / 0.77
     - 0.89 / 1.00
     - 67
   * - ``u_core.u_link1.u_line_writer.pointer_plus_two[0]``
     - 1.175
     - 903
     - 940
     - 1.05 / 1.07
     - 196.1
     - 0.68 / 0.85
     - 0.89 / 1.00
     - 57
   * - ``net10011``
     - 1.110
     - 1122
     - 855
     - 1.94 / 0.96
     - 204.1
     - 0.82 / 0.99
     - 0.89 / 1.00
     - 52
   * - ``_23802_``
     - 1.093
     - 809
     - 838
     - 0.74 / 0.81
     - 193.0
     - 0.50 / 0.76
     - 0.89 / 1.00
     - 66
   * - ``_32450_``
     - 1.052
     - 617
     - 512
     - 0.87 / 1.00
     - 115.2
     - 0.67 / 0.95
     - 0.89 / 1.00
     - 53
   * - ``_28321_``
     - 0.954
     - 200
     - 209
     - 1.68 / 1.20
     - 41.6
     - 0.90 / 0.93
     - 0.89 / 1.00
     - 49
   * - ``net9963``
     - 0.882
     - 915
     - 784
     - 1.26 / 1.03
     - 137.8
     - 0.97 / 1.22
     - 0.89 / 1.00
     - 36

The worst path (``line_active`` to ``ram_address[6]`` of link 3) through the same pins:

.. list-table::
   :header-rows: 1

   * - parasitics
     - slack before (ns)
     - slack after (ns)
   * - global-route estimate
     - +0.808
     - -0.880
   * - flow's extraction
     - -1.248
     - -2.115
   * - sign-off's extraction
     - -2.115
     - -2.115

The flow's extraction now agrees with sign-off's exactly.
The estimate's resistance is within 10% on 17 of the 20 nets, but its capacitance is within 10% on only 8, and 0.72 to 0.79 of sign-off's on the four worst detour nets.
Those nets run side by side round the SRAM row, and 56 to 75% of their capacitance is coupling to each other, more than the design's long nets have on average.
A value per layer cannot tell such a bundle from other wires, and fitting the layers to these 20 nets alone was ill-conditioned (27 nets of over 200 um, with Metal4 and Metal5 lengths in proportion).
The 10% target is therefore met for the flow's extraction and for resistance, and not for the estimate's capacitance on the bundle.
The estimate still reads the worst path 1.2 ns better than sign-off, so repair at global route needs setup margin there, or the repair must run on the extracted parasitics after routing.

The routed repair crash
=======================

``repair_timing`` on R09's routed database ended with signal 11 in a scratch session.
The smallest sequence that crashes reads the slow-corner libraries, ``6_final.odb`` and the ``func`` constraints, then runs ``repair_timing -setup`` on any database with detailed wires and at least one violation to repair.
The SPEF is not the cause: the same crash comes with ``estimate_parasitics -placement`` and a setup margin of 1 ns, and after ``remove_fillers``.
The stack, under gdb too (the binary has no symbols beyond these names), is the first cell swap of the first move:

.. code-block:: text

   #0  grt::GlobalRouter::addDirtyNet(odb::dbNet*) ()
   #1  grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) ()
   #2  odb::dbInst::swapMaster(odb::dbMaster*) ()
   #3  rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) ()
   #4  rsz::SizeUpMove::doMove(sta::Path const*, float) ()

On a routed block, ``repair_timing`` passes every change through the global router's incremental interface, whose router holds no grid or routes in such a session.
The sessions, each with the sign-off SPEF unless noted:

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - ``repair_timing -setup``
     - signal 11 in ``addDirtyNet`` at the first size-up
   * - ``remove_fillers`` first
     - the same
   * - placement estimate in place of the SPEF, 1 ns margin
     - the same
   * - every net's guides cleared first, placement estimate, 1 ns margin
     - the same
   * - ``-sequence buffer``
     - signal 11 in ``GlobalRouter::getPinGridPositions`` under ``makeBufferedNetGroute``
   * - ``repair_design``
     - completes: 5 cells resized, 18 buffers
   * - every signal wire destroyed first
     - completes with the placement estimate; with the SPEF, ``EST-0027`` and ``makeBufferedNet`` fails
   * - R09's ``4_cts.odb`` (no routing), placement estimate, 1 ns margin
     - completes
   * - ``global_route -start_incremental`` first
     - signal 11 in ``Resizer::stitchTrees`` under ``UnbufferMove``
   * - the same, ``-skip_buffer_removal``
     - stops after 10 passes (-0.973 ns) with ``RSZ-0074 ... found route to 1 pins, expected 3``
   * - a full ``global_route`` first (2 s on the routed block)
     - the same two outcomes
   * - ``global_route -start_incremental``, ``-sequence "sizeup,swap"``
     - completes: -2.115 to -0.036 ns on the session's estimate, 22 cells resized, 13 pin swaps

With ``-start_incremental`` the router no longer crashes on a swap, but the routes that it holds for a routed block's nets do not reach all their pins.
Every move that rebuilds a net's tree from those routes (buffering, buffer removal) then crashes or stops.
The crash cannot be avoided for those moves, so the repair stage sizes and swaps pins only and leaves buffering to ``repair_design``, which takes another path and completes.
In the same build, ``sta::max_fanout_violation_count`` also ends with signal 11 (in ``sta::CheckFanouts::check``) on this database.

Routed repair stage
===================

``flow/eco_repair.tcl`` repairs a routed database on its extracted parasitics, and ``flow/eco_extract.tcl`` writes those parasitics for the slow and fast corners.
The stage reads the slow corner only, because with the fast corner in the same session the forwarded clock's latency mixes the corners and the bus outputs show 33 false misses at each.
It then:

- sources the flow's layer RC and routing layers, removes the fill and starts the incremental global route,
- runs ``repair_design``, then ``repair_timing -setup -sequence "sizeup,swap"`` with a margin of 0.05 ns,
- legalizes with every unchanged cell locked, so that only new and resized cells move,
- destroys the wires of every net on a new, resized or moved cell, and of every clock trunk net,
- ends the incremental global route, routes in detail, repairs antennas and routes again (at most three rounds), and puts the fill back,
- writes the database and its constraints, then extracts the new layout and times it.

The trunk nets are routed again because R09's trunks come apart at buffer pins (the opens of R10), and the first trial's detailed route stopped on five of them after 17 minutes with ``DRT-0206 checkConnectivity break``.

It was run on a copy of R09's ``6_final.odb`` in ``build/rc_dev/eco``, with four threads:

.. code-block:: text

   ECO_DB=input/6_final.odb ECO_SPEF_DIR=input openroad -no_init -threads 4 -exit flow/eco_extract.tcl
   ECO_DB=input/6_final.odb ECO_SPEF_DIR=input ECO_OUTPUT=out/6_1_fill.odb \
     openroad -no_init -threads 4 -exit flow/eco_repair.tcl

.. code-block:: text

   eco before slow: setup -2.115 ns (tns -97.733 ns, 104 endpoints), hold 0.052 ns (tns 0.000 ns, 0 endpoints)
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 18 buffers in 48 nets.
       final |       0 |      21 |        0 |      0 |    13 |    +0.0% |   -0.350 |       -0.5 |       -0.5 |      3 | u_core.u_link1.u_line_writer.ram_data\[13\]$_DFFE_PN0P_/D
   eco: 43 cells new or resized, 150 nets to route again
   [INFO ANT-0002] Found 3 net violations.
   [INFO ANT-0002] Found 0 net violations.
   eco: wrote /var/cache/mookaite/build/rc_dev/eco/out/6_1_fill.odb after 1859 s
   eco after slow: setup -0.361 ns (tns -0.699 ns, 4 endpoints), hold 0.034 ns (tns 0.000 ns, 0 endpoints)

The extraction step took 23 s and the stage 31 min, of which the two detailed routes (the second for the antenna diodes) took about 29.
The repair's own estimate of -0.350 ns was within 11 ps of the slack on the new extraction.
The slew and capacitance figures below count core pins only; the 36 pad pins that break the pads' Liberty limits at the board load are judged by sign-off against the pads' tables, and are the same before and after.
Separate sessions with the fast corner alone timed the input and the output for hold.

.. list-table::
   :header-rows: 1

   * - figure, ``func``
     - R09 (extracted here)
     - after one round
   * - setup, slow
     - -2.115 ns, 104 endpoints, TNS -97.7 ns
     - -0.361 ns, 4 endpoints, TNS -0.70 ns
   * - hold, slow / fast
     - +0.052 / -0.013 ns
     - +0.034 / -0.002 ns
   * - slew, slow (core pins over)
     - 39
     - 24
   * - capacitance, slow (core pins over)
     - 24
     - 19
   * - cells
     - none changed
     - 18 buffers added, 26 resizings, 13 pin swaps

The ``out_clk`` read pointers now pass (+0.08 ns at worst).
The four remaining misses are ``ram_data[13]`` and ``ram_data[12]`` of link 1 (-0.36 and -0.21 ns) and ``ram_data[2]`` and ``[6]`` of link 3 (-0.06 ns).
The worst slew left is 3.69 ns against 2.51 on ``_61586_/Y``, and the SRAM address and data pins at 0.86 to 0.90 ns against 0.60.
Sizing cannot mend these long nets alone; they need buffers, which the routed repair can only add through ``repair_design``.

A second round on the first one's output (``build/rc_dev/eco/out2``, 17 min) added 2 buffers, resized one cell and swapped pins on 10.
Its repair estimated +0.005 ns, but the new extraction gave -0.331 ns on 2 endpoints (TNS -0.52 ns), with 23 core pins over the slew limit and 18 over the capacitance limit.
The estimate of a round is therefore not to be trusted on its own, and only the extraction at its end counts.

Not checked
===========

- The stage's output was not run through sign-off, the DRC and LVS decks or the flow's final report, and the make rule that runs it as a variant was not run.
- Shift mode and the typical corner were not timed on the output, and fanout was not counted (``sta::max_fanout_violation_count`` crashes).
- Hold at the fast corner was only read, not repaired.
- The correlation covers the slow corner and the 20 nets above. The fast corner's 0.88 was read from sign-off's SPEF, not fitted.
- ``scripts/rc_correlation.tcl`` was seen to fail on a copy of the flow's SPEF without the net ``_23545_`` (``rc correlation: FAIL _23545_ is missing from the flow SPEF``).
  The stage's check for nets left without a wire was not seen to fail.
