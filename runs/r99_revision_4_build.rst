===========================================
R99: first full build of revision 4.0
===========================================

R99 is the first layout of revision 4.0, whose gearbox counts a passing frame toward lock only when its data differ from each of the last three passing frames (specification, Frame gearbox; design review results, F6).
It ran from a clean clone of 6ca19b5 with the lock beside it, an empty build folder and an empty home, 8 threads, and the flow stopped twice in the tree stage and once in the finishing stages.
Each stop was repaired on main, the clone fast-forwarded and ``make signoff`` run again in the same build folder, so the synthesis, floorplan and placement are those of 6ca19b5, which no later commit changes.
The sign-off ran with ``--record`` at 8bb53b2, after the bench's last change.

The gearbox repair
==================

.. list-table::
   :header-rows: 1

   * - fault
     - repair
     - test, and what the RTL before the repair gave
   * - blanking of two words locks a link at a wrong alignment
     - a passing frame counts toward lock only when its data differ from each of the last three passing frames, with two more 26-bit registers in each link's gearbox behind the gate that held one (``frame_gearbox``)
     - run ``frame_lock``, repeated-blanking case: "repeated blanking: links 1111 locked during the blanking (8 STATUS reads)", 29 errors; the gearbox unit bench: "two-word blanking: 384 trials, 384 locked on a repeated sequence, 205 of them at a wrong alignment" and "three-word blanking: 72 trials, 72 locked on a repeated sequence, 54 of them at a wrong alignment"

A gearbox without the third register passes the two-word sweep and fails the three-word one, and the reference model's unit bench fails a history of two frames and a history of counted frames only.
The unit benches (10) and the bench (12 runs) pass on revision 4.0; the frame_lock run takes 472 us of simulated time against 326 us before.

The tree stage
==============

The new registers and comparators add about 1,400 cells, and the placement moved link 3's gearbox and decoder from the lower band's west half to its east end, where the lower band's east branch gained a second trunk node.
The first tree stopped the flow:

.. code-block:: text

   [INFO FLW-0974] word_clk_tap_band0_east_1/A moved 2 trunk nodes up, latest register 1.838 ns against 1.982 ns
   [ERROR FLW-0991] clock estimate: spaced net word_clk_trunk_band0_east_2_out not found in the estimate

Every tap and gate on ``word_clk_trunk_band0_east_2`` had moved up the trunk, and its unloaded net had no wire for the estimate.
With such nodes removed (aa5ebc4), the same moves hung the lower band's late east-end branches on the middle drop, whose SRAM write clocks then came 0.39 ns later than on R90's tree, and the tree ended at 2.719 ns of insertion with 4,155 leaf padding cells.
A move is now kept only when the tree's latest register does not get later (c42fa29), which kept back three moves, and the leaves are padded against the first measurement's latest register in every pass (61e4407), where a target taken anew each pass had taken 1,635 cells and raised the insertion from 2.121 to 2.399 ns.

.. code-block:: text

   [INFO FLW-1258] u_core.u_link3.u_frame_gearbox.u_frame_gate.u_cell/CLK kept on its node: a move up makes the latest register 2.288 ns, against 2.172 ns
   [INFO FLW-0960] word_clk before balancing: insertion 2.072 ns, skew 1.244 ns over 4434 sinks
   [INFO FLW-0960] word_clk after balancing: insertion 2.121 ns, skew 0.339 ns over 4434 sinks
   [INFO FLW-1259] word_clk leaf pass 1: 33 and 8 cells so far, latest register 2.264 ns against 2.121 ns
   [INFO FLW-0971] word_clk leaves: 49 cells ahead of leaf buffers, 8 ahead of clock pins; insertion 2.264 ns, skew 0.342 ns

The tree stage's verdict on this tree fails on skew (2.196 ns of insertion and 0.389 ns of skew against 2.3 and 0.3 ns), and the route went on from it.
The first leaf pass raised the latest register by 0.143 ns with 41 cells, which the cells alone cannot do, so the estimate moves by itself between passes on this placement; this was not traced.
Link 3's ``frame`` register lies on both sides of the lower SRAM row, 8 of its 33 flops in the south band and the rest in the lower band, and its gate's tree spreads over 0.24 ns.

The finishing stages then stopped on a Python cache folder in ``views/`` that their input record hashed, and that record now takes only the front end's LEF, GDS and Liberty views (632b23c).

Verdict
=======

``SIGNOFF FAIL``, 27 passed, failed ``gatesim`` and ``faults``, open ``routing`` and ``parasitics`` (the command's two faults), with ``--record`` at 8bb53b2; ``runs/signoff.csv`` was not taken from it, since main's RTL changed after it.

- ``gatesim``: the frame_lock run failed at gate-level seed 2, on the synthesized and on the final netlist, on the bench's own check: "wire position of link 1: 657160.07 bits, but 18777 frames sent". The case had taken the position from the phase at the front end's model's first edge and 17.5 bits a word, and a phase jump of 1 bit that an earlier case of the run writes on link 1 had not been counted. The bench now writes every jump through ``jump_wire``, which adds it; a build of the bench that also printed the model's own position (not kept) gave equal positions on all four links at the default seed and at seed 2 with random initial values.
- ``faults``: the floorplan check fails on the build itself, so ``sram_in_notch``, ``spare_island_in_cdr``, ``spare_island_removed``, ``revision_tie_removed`` and ``signal_on_topmetal`` have no passing baseline, and the clock report fails, so ``word_clk_tap_late`` and ``word_clk_far_tap_sized`` have none.

The floorplan check failed on one item:

.. code-block:: text

   FAIL  starting utilization over the L is 52.8%, above 52%
         synthesized cells 498786 um2, SRAMs 1205201 um2, L 3228916 um2

R90 had 480,972 um2 of synthesized cells (52.2%), so the three 26-bit registers, the multiplexers that loaded them and the comparators took 17,814 um2, where the check allows 2,550 um2 more.
Main's RTL (7a03469) therefore compares 8-bit signatures of the data, with a 2-bit count of the frames passed in place of the multiplexers; it has not been laid out, and CI checks its starting utilization.

Figures
=======

Slow corner unless stated, from sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - R99
     - R90 (release 3.0)
   * - core power (goal at most 42.8 mW)
     - 41.96 mW
     - 40.83 mW
   * - ``power_mw``
     - 189.28 mW
     - 188.16 mW
   * - setup func slow / typ / fast
     - +0.441 / +2.241 / +3.175 ns
     - +0.438 / +2.247 / +3.158 ns
   * - setup shift and capture slow / typ / fast
     - +3.580 / +4.063 / +4.340 ns
     - +3.180 / +3.839 / +4.212 ns
   * - hold func slow / typ / fast
     - +0.245 / +0.142 / +0.080 ns
     - +0.197 / +0.142 / +0.074 ns
   * - hold shift and capture fast
     - +0.080 ns
     - +0.084 ns
   * - word clock, tree stage: insertion / skew / derated spread
     - 2.196 / 0.389 / 0.598 ns, FAIL on skew
     - 1.842 / 0.255 / 0.435 ns, PASS
   * - word clock, routed, both extractions
     - 2.181 / 0.370 / 0.578 ns
     - 1.875 / 0.269 / 0.453 ns
   * - word clock, routed fast corner
     - 0.989 / 0.229 / 0.320 ns
     - 0.855 / 0.168 / 0.250 ns
   * - taps within 0.05 ns of the estimate
     - 66 of 72
     - 69 of 72
   * - bus lag slow / fast, register spread
     - 3.545 to 4.246 / 1.323 to 1.784 ns, 0.092 ns
     - 3.544 to 4.233 / 1.312 to 1.785 ns, 0.141 ns
   * - static drop ``VDD`` / ``VSS``, and at the front end's straps
     - 1.342% / 1.272%, 1.490% / 1.466%
     - 1.336% / 1.265%, 1.482% / 1.458%
   * - logic cells, cell area
     - 31,594, 698,586 um2
     - 30,487, 672,636 um2
   * - DRC / LVS / antenna
     - clean / clean / clean
     - clean / clean / clean
   * - clock-pin slew, typical
     - 133 ps
     - 124 ps
   * - coverage lines / branches
     - 99.46% / 98.39%
     - 99.46% / 98.37%
   * - mutants, default draw
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

The taps that the clock report holds more than 0.05 ns from the tree stage's estimate, on sign-off's extraction:

.. code-block:: text

   u_core.u_link2.u_echo_canceller.u_weight_gate.u_cell +0.022 ns (mean) and +0.055 ns (latest)
   u_core.u_link3.u_echo_canceller.u_weight_gate.u_cell +0.054 ns (mean) and +0.052 ns (latest)
   u_core.u_link3.u_frame_gearbox.u_frame_gate.u_cell   +0.135 ns (mean) and +0.025 ns (latest)
   word_clk_tap_band0_east_1                            +0.054 ns (mean) and +0.071 ns (latest)
   word_clk_tap_band1_east_1                            +0.043 ns (mean) and +0.054 ns (latest)
   word_clk_tap_west_3                                  +0.053 ns (mean) and +0.050 ns (latest)

Own checks
==========

Passed: the netlist reset simulation, scan shift through four chains, the drop at the front end's straps, capture-mode timing (50 hold misses between roots, all masked) and the density windows.
Failed: the floorplan check (utilization only), the tree stage's verdict (skew) and the clock report (the six taps above).
The power record, the risk report and the hand-off views were not made for R99.
