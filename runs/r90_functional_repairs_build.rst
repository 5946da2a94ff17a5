====================================================
R90: full build of revision 3.0's functional repairs
====================================================

R90 is ``make signoff`` of revision 3.0 with its four RTL repairs and the handed-over constraints' repair, from a clean clone with the lock beside it, an empty build folder and an empty home, 8 threads, 5,921 s.
The clone was made at 3bc7c99, whose RTL, flow and constraints are those of every later commit used here, and fast-forwarded to 54403eb during routing, before its sign-off run, which adds only the reference model, the bench, the unit benches, the documents and the core-power goal at the slow corner.

The repairs
===========

.. list-table::
   :header-rows: 1

   * - fault
     - repair
     - test, and what the RTL before the repair gave
   * - a repeated blanking word locks a link at a wrong alignment
     - in hunt a frame must also pass the code check, and only changed data counts toward lock (``frame_gearbox``)
     - run ``frame_lock``, blanking case: "ERROR blanking: links 1111 locked while their cameras repeated one word", ``CORRECTED[0]`` 1483; the gearbox unit bench's sweep: "12274 locked on a repeated word, 2941 of them at a wrong alignment"
   * - 256 waiting entries look like none
     - 11-bit committed and consumed counts, the writer's gated (``line_writer``, ``line_reader``)
     - run ``round_robin``, waiting frame ends: "bus ended after 57 words, expected 2730", ``OVERFLOW[0]`` 17
   * - a dropped line's error is lost
     - a drop passes the line's error so far to the frame (``line_writer``)
     - run ``frame_end``: "frame-end tag a0002000, expected a200_2000"
   * - the 4,097th line carries frame start
     - frame start from a state of its own (``line_writer``)
     - run ``frame_end``: "tag of line 4,096 84000001, expected 8000_0001"
   * - handed-over constraints time every clock ideal
     - the hand-off writes each mode's constraints for the routed design, and its read-back fails on an ideal clock
     - the hand-off's planted faults ``sdc_clock_ideal`` and ``sdc_switch_unresolved``, which the earlier check passed

The bench's idle words now step through a 12-bit sequence, because a hunting link counts only changed data and would never lock on the earlier constant idle word.
This changes the workload's activity during blanking.
The unit benches (10) and the bench (12 runs, 12.3 s of simulation against 9.6 s before) pass on the repaired RTL.

Verdict
=======

``SIGNOFF FAIL``, 28 passed, failed ``faults`` and ``record``, open ``routing`` and ``parasitics``.

- ``faults``: the clock report fails on the build (below), so ``word_clk_tap_late`` and ``word_clk_far_tap_sized`` have no passing baseline.
- ``record``: ``runs/signoff.csv`` held R65's figures, taken at the typical power corner ("power_mw: 188.16, recorded as 241.15"), and lacks ``core_power_mw``.

Both now stand in ``signoff/pending`` with the clock report's own row, and R91 is the recording run on the same database.

Figures
=======

Slow corner unless stated, from sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - R90
     - R89 (before the repairs)
   * - core power (goal at most 42.8 mW)
     - 40.83 mW
     - 39.75 mW
   * - ``power_mw``
     - 188.16 mW
     - 187.07 mW
   * - setup func slow / typ / fast
     - +0.438 / +2.247 / +3.158 ns
     - +0.238 / +2.127 / +3.112 ns
   * - setup shift and capture slow / typ / fast
     - +3.180 / +3.839 / +4.212 ns
     - +3.186 / +3.798 / +4.158 ns
   * - hold func slow / typ / fast
     - +0.197 / +0.142 / +0.074 ns
     - +0.230 / +0.148 / +0.081 ns
   * - hold shift and capture slow / typ / fast
     - +0.197 / +0.142 / +0.084 ns
     - +0.230 / +0.148 / +0.081 ns
   * - word clock, tree stage: insertion / skew / derated spread
     - 1.842 / 0.255 / 0.435 ns, PASS
     - 1.882 / 0.261 / 0.444 ns, PASS
   * - word clock, routed: insertion / skew / derated spread
     - 1.875 / 0.269 / 0.453 ns
     - 1.919 / 0.279 / 0.465 ns
   * - word clock, routed fast corner
     - 0.855 / 0.168 / 0.250 ns
     - 0.844 / 0.127 / 0.208 ns
   * - taps within 0.05 ns of the estimate
     - 69 of 72
     - 61 of 64
   * - bus lag slow / fast, register spread
     - 3.544 to 4.233 / 1.312 to 1.785 ns, 0.141 ns
     - 3.561 to 4.439 / 1.326 to 1.846 ns, 0.075 ns
   * - static drop ``VDD`` / ``VSS``, and at the front end's straps
     - 1.336% / 1.265%, 1.482% / 1.458%
     - 1.334% / 1.263%, 1.480% / 1.457%
   * - logic cells, cell area
     - 30,487, 672,636 um2
     - not recorded
   * - scan flops, chains
     - 5,003 in 1,251, 1,251, 1,251 and 1,250
     -
   * - DRC / LVS / antenna
     - clean / clean, 331,044 instances, 41,991 nets / clean
     - clean / clean / clean
   * - clock-pin slew, typical
     - 124 ps
     -
   * - coverage lines / branches
     - 99.46% / 98.37%
     -
   * - mutants, default draw
     - 29 of 30, 20 of 20
     -

Core power rose by 1.08 mW over R89 with the changing idle words and the repairs' new registers and 8 clock gates, and stays under the goal; how the rise splits between the two was not measured.
The bus registers' spread grew from 0.075 ns to 0.141 ns against 0.15 ns; the bus lag stays inside -1.0 to 4.5 ns at both corners.

Word clock taps
===============

Three of the 72 taps lie more than 0.05 ns from the tree stage's estimate at the slow corner, on the flow's extraction and on sign-off's alike:

.. code-block:: text

   tap u_core.u_link2.u_echo_canceller.u_weight_gate.u_cell  154 sinks, mean 1.743 ns (+0.028), latest 1.842 ns (+0.068)
   tap u_core.u_link3.u_frame_gearbox.u_data_gate.u_cell      26 sinks, mean 1.831 ns (+0.048), latest 1.846 ns (+0.055)
   tap u_core.u_link3.u_line_writer.u_commit_gate.u_cell      21 sinks, mean 1.780 ns (+0.048), latest 1.811 ns (+0.051)
   word_clk tree cells: 383 at the tree stage, 0 sized since

Their causes were not traced in R90.
The fast corner passes.

Own checks
==========

Passed: the netlist reset simulation, the floorplan check (farthest logic cell outside the CDR boxes within its bound, 120 spare flops on their islands' tie nets), scan shift through four chains, the tree stage's verdict, the drop at the front end's straps ("ir front end: PASS (at most 3 % of 1.080 V)"), capture-mode timing (49 hold misses between roots, all masked) and the density windows.
Failed: the clock report, on the three taps above.
