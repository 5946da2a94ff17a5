=====================================================
R78: revision 3.0's second full build
=====================================================

R78 is ``make signoff JOBS=8`` from a clean clone of 41f61ea with the lock beside it, an empty build folder and an empty home, 5,651 s.
It adds two flow changes to R75's: a late branch moved up the word-clock trunk skips nodes that already drive 8 loads, and the bus offset has three trims.
It is not a release: sign-off gave SIGNOFF FAIL.

Verdict
-------

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   FAIL  goals        9 of 10 items passed
           fail setup_slack_func_slow_1p08V_125C_ns: 0.18502 (at least 0.2)
   ERROR faults       11 of 13 items passed
           error word_clk_tap_late: the command fails without the fault: clock report: FAIL
           error word_clk_far_tap_sized: the command fails without the fault: clock report: FAIL
   FAIL  record       10 of 16 items passed
   SIGNOFF FAIL mookaite_chip (not signed off): 27 passed; failed: goals, faults, record; open: routing, parasitics

* ``electrical`` passes: no clock net drives more than 8 loads.
* ``goals``: every hold goal is met, the fast corner's now at +0.079 ns, but setup at the slow corner in ``func`` is +0.185 ns against +0.2 ns.
  The path runs from link 3's line writer ``write_pointer[0]``, clocked late under ``word_clk_tap_band0_2`` (2.375 ns), to its ``ram_address[1]``, clocked early behind the line writer's SRAM-port gate (1.742 ns), so 0.63 ns of clock skew lies on it.
* ``faults``: ``word_clk_tap_late`` and ``word_clk_far_tap_sized`` are not judged, because the clock report fails on the build itself.
* ``record``: ``runs/signoff.csv`` still holds R65's figures and has no ``core_power_mw``; it was not recorded from a failing build.

Every other check passed, with only the command's two faults open (``routing:top_layer`` and ``parasitics``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R75
     - R78
     - goal
   * - core power (``power_mw - pad_power_mw - macro_power_mw``)
     - 48.31 mW
     - 48.38 mW
     - at most 52.0 mW
   * - ``power_mw``
     - 219.69 mW
     - 219.77 mW
     -
   * - setup ``func`` slow / typical / fast
     - +0.361 / +2.201 / +3.020 ns
     - +0.185 / +2.177 / +3.056 ns
     - at least +0.2 ns slow
   * - setup ``shift`` and ``capture`` slow / typical / fast
     -
     - +3.164 / +3.784 / +4.151 ns
     -
   * - hold ``func`` slow / typical / fast
     - +0.259 / - / +0.047 ns
     - +0.276 / +0.157 / +0.079 ns
     - at least +0.05 ns slow and fast
   * - hold ``shift`` and ``capture`` slow / typical / fast
     - +0.259 / - / +0.082 ns
     - +0.276 / +0.157 / +0.079 ns
     - at least +0.05 ns slow and fast
   * - word clock, tree stage (clock report tree mode)
     - 2.080 / 0.333 ns, derated 0.534 ns
     - 2.073 / 0.294 ns, derated 0.496 ns
     - at most 2.3 / 0.3 ns
   * - word clock, routed, sign-off's extraction, slow
     - 2.114 / 0.402 ns, derated 0.601 ns
     - 2.316 / 0.550 ns, derated 0.762 ns
     - at most 2.4 / 0.4 ns, 0.6 ns derated
   * - word clock, routed, fast
     - 0.945 / 0.149 ns
     - 1.146 / 0.382 ns, derated 0.481 ns
     -
   * - taps within 0.05 ns of the tree-stage estimate
     - 51 of 62, largest 0.109 ns
     - 40 of 62, largest 0.318 ns (``word_clk_tap_band0_2``)
     - all
   * - bus lag slow / fast, bus registers within
     - 3.458-4.322 / 1.283-1.800 ns, 0.076 ns
     - 3.560-4.352 / 1.325-1.821 ns, 0.079 ns
     - -1.0 to 4.5 ns, 0.15 ns
   * - IR drop VDD / VSS
     - 1.180% / 1.116%
     - 1.180% / 1.117%
     - at most 3%
   * - throughput
     - 172.1 Mpixel/s
     - 172.1 Mpixel/s
     - at least 147
   * - DRC with density / LVS / antenna
     - clean / clean / clean
     - clean / clean, 335,708 instances, 41,132 nets / clean
     -
   * - coverage lines / branches
     - 99.4% / 98.6%
     - 99.4% / 98.6%
     - 90%
   * - mutants, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - worst clock-pin slew, typical
     - 122 ps
     - 114 ps
     - 150 ps
   * - placed cell area / wire length
     - 651,540 um2 / 2.001e6 um
     - 651,920 um2 / 2.001e6 um
     -

The own checks passed the netlist reset simulation, the floorplan check with the spare plan, scan shift through four chains, the drop at the front end's straps, capture-mode timing, the density windows and the tree stage's verdict.
The clock report failed at the slow corner on both extractions and passed at the fast corner.

``make power-record POWER_RUN=R78`` wrote ``runs/r78_power_record.txt``: the ``word_clk`` tree draws 10.512 mW (R75: 10.504), the ``out_clk`` tree 4.250 mW (4.210) and all flops and latches 25.812 mW (25.807).

``make handoff-views`` on R78's database, in the release clone with an empty home, wrote 21 views and read each back with the project's hand-off checks: the chip's GDS, LEF, logical and physical netlists (40,340 and 335,708 instances), SPEF, Liberty at three corners, SDC for ``func`` (5 clocks), ``shift`` and ``capture`` (4 clocks each), the pad list and the front end's views and model, all PASS.

Why the routed word clock moved away from the estimate
-------------------------------------------------------

The word-clock trunk runs from the root west, down the west strip and east along each logic band, so the lower band's far end (``word_clk_tap_band0_2``, link 3's line-writer and decoder gates) lies six trunk buffers and about 3.4 mm of wire from the root, and is the tree's latest region.
The tree stage moves such a branch up the trunk while its latest register ends more than 0.10 ns after the latest tap's mean.
In R75 the moves stopped at ``word_clk_trunk_west_3``, which then drove 11 loads; with full nodes skipped, R78's moves went one node higher.
Five branches now hang 1.2 to 2.2 mm from their trunk node, on ``word_clk_trunk_west_1`` and ``word_clk_trunk_west_2``:

.. list-table::
   :header-rows: 1

   * - branch
     - trunk node
     - distance
     - routed latest against the estimate
   * - link 3 line writer, frame-end gate
     - ``west_2``
     - 2,188 um
     - +0.255 ns
   * - link 3 line writer, SRAM-port gate
     - ``west_1``
     - 2,118 um
     - within 0.05 ns
   * - ``word_clk_tap_band0_2``
     - ``west_2``
     - 1,967 um
     - +0.318 ns
   * - link 3 decoder, code-word gate
     - ``west_2``
     - 1,271 um
     - +0.168 ns
   * - link 1 line writer, SRAM-port gate
     - ``west_1``
     - 1,245 um
     - within 0.05 ns

``word_clk_trunk_west_2``'s net carries 0.50 pF and 3.1 kohm once routed.
Its wire to the first padding buffer of ``word_clk_tap_band0_2`` takes 0.55 ns on sign-off's extraction and 0.22 ns on the tree stage's estimate, whose trunk factors (1.3 of the resistance, 0.55 of the capacitance) were fitted to short, double-spaced trunk segments.
The same net feeds ``word_clk_trunk_west_3`` and through it the lower band, so every tap below it comes 0.06 to 0.10 ns later than estimated, the lower SRAMs' write clocks included.
The estimate therefore called these moves a gain when they were a loss, and the routed skew rose from 0.402 to 0.550 ns.
Antenna diodes were added to ``word_clk_trunk_west_2``'s net in global routing (two cells); the tree is otherwise the tree stage's.

R79, tree stage only
--------------------

Two trials on R78's placement bounded the move to trunk nodes within 700 um (H1) and 900 um (H2) of the branch, ``make do-cts`` in work folders of their own, 4 threads each, 997 and 1,044 s, not committed.

.. list-table::
   :header-rows: 1

   * - trial
     - branches moved
     - before balancing
     - after balancing (the flow's own view)
   * - R78's flow
     - 7 moves
     - 2.049 ns insertion
     - 2.117 ns target
   * - H1, 700 um
     - 1 move
     - 2.463 ns insertion, 1.607 ns skew
     - 2.516 / 0.352 ns
   * - H2, 900 um
     - 3 moves
     - 2.389 ns insertion, 1.534 ns skew
     - 2.436 / 0.453 ns

Without the long moves the far branches set the whole tree's target, and the tree stage misses its 2.3 ns insertion budget.
The room has to come from the trunk itself: a shorter path from the root to the lower band's east end than the west strip, or a buffered branch with its own trunk node near link 3's line writer, with the estimate checked on that long wire.
Neither was built in this session.

R81, the estimate by net class
------------------------------

The tree stage's estimate of clock-net capacitance now takes a factor for each net class, measured net by net against sign-off's slow extraction of R75's routed database: double-spaced nets (the trunk and the tree builder's upper levels, both minimum width with double spacing) 0.60 of the raw global-route estimate, nets into register clock pins 0.82 and other clock nets 0.70, in place of 0.55 for trunk nets and 0.77 for the rest.
The resistance factors stay at R69's fit, since the extracted resistance ratios alone made the per-tap match worse (45 of 62 within 0.05 ns).

.. list-table::
   :header-rows: 1

   * - database
     - taps within 0.05 ns, before
     - after
   * - R75 (its ``4_cts.odb`` against sign-off's slow extraction of ``6_final.odb``)
     - 51 of 62, largest 0.109 ns
     - 60 of 62, largest 0.094 ns (link 2's echo weight gate, latest register; ``u_ram2_low`` write clock 0.072 ns)
   * - R78
     - 40 of 62, largest 0.318 ns
     - 48 of 62, largest 0.309 ns (``word_clk_tap_band0_2``; link 3's frame-end and code-word gates 0.241 and 0.170 ns)
   * - R69 (25 taps that its routed repair left alone)
     - 24 of 25, largest 0.052 ns
     - 23 of 25, largest 0.078 ns

The clock report's tree mode with the new estimate gives R75's tree 2.073 / 0.325 ns and R78's 2.106 / 0.347 ns, so both would now fail the tree stage, as their routed figures did.
The long branches of R78 stay beyond the estimate.

A tree stage with the new estimate on R78's placement (``make do-cts`` in a work folder of its own, 4 threads) (1,943 s) made the same long moves, and its own view after balancing was 2.224 ns of insertion and 0.447 ns of skew; after the leaf balancing the clock report's tree mode gives 2.154 / 0.352 ns, derated 0.558 ns, a FAIL against 0.3 ns; the tree stage is now judged by an estimate that sees more of what routing does, and the tree itself is what has to change.
