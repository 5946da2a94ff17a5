=====================================================
R83: the word-clock trunk's middle drop at the tree stage
=====================================================

R78's routed word clock missed its skew budget because the lower band's far east end lay six trunk buffers and about 3.4 mm of wire from the root, at the end of the band branch that started from the west strip.
The tree stage moved that region's late taps and gates up the trunk, and five of them hung 1.2 to 2.2 mm from their trunk node, where the routed wire ran up to 0.32 ns later than the tree stage's estimate (``runs/r78_release_build.rst``).

R83 changes the trunk's topology, not its budgets (``flow/word_clock_trunk.tcl``, 4272020).
A middle drop runs from the root along the corridor above the bank to the gap between the bank's two SRAM columns (x = 1430 um, 20 um wide) and down it, with a trunk buffer in each logic band.
Each band's branches start from that buffer: one east to the band's end, one west halfway to the west strip.
The west strip keeps its nodes at each band and at its south end.

R83 is ``make do-cts`` on R78's placed database (``3_place.odb`` of 41f61ea, which main's placement equals), with 8 threads as in the release build, 1,422 s, in a work folder of its own.
The clock report's tree mode read its ``4_cts.odb`` (``scripts/clock_report.sh --tree``, the estimate by net class of R81).

.. list-table:: Tree stage on R78's placement, slow corner, tree-stage estimate
   :header-rows: 1

   * - figure
     - R81 (main's flow before the change)
     - R83 (middle drop)
     - tree-stage bar
   * - insertion
     - 2.154 ns
     - 1.881 ns
     - at most 2.3 ns
   * - skew
     - 0.352 ns
     - 0.210 ns
     - at most 0.3 ns
   * - spread with the 5% derates
     - 0.558 ns
     - 0.396 ns
     - reported
   * - verdict of the tree mode
     - FAIL
     - PASS
     -
   * - trunk buffers from the root to the lower band's east end
     - 6
     - 4
     -
   * - taps and gates moved up the trunk
     - 8 moves, up to 2 nodes; the farthest branch 2.2 mm in R78
     - 4 moves: link 3's SRAM-port gate 2 nodes (to ``word_clk_trunk_middle_2``, about 0.94 mm), its frame-end gate, its code gate and ``word_clk_tap_band0_east_1`` 1 node
     -
   * - largest load on a trunk buffer
     - 8
     - 7
     - 8
   * - padding buffers and delay cells of taps, gates and SRAM clock pins
     - 307 and 7 (R78's power record)
     - 281 and 7 (R84's power record, the same tree)
     -

The tree-stage power was measured as in R73 (``report_power`` at the typical corner on the workload's activity with the placement estimate, every standard cell's power with pads and macros aside): 53.82 mW for R83's tree and 53.74 mW for R78's, with the clock group at 16.2 mW in both.
The worst clock-pin slew there is 0.137 ns (R78's tree: 0.120 ns), under the 150 ps limit.

Link 3's SRAM-port gate still hangs about 0.94 mm from its trunk buffer; R81 found the estimate short on branches over about 1 mm, so this branch is the first to read in the routed comparison.
Only the routed build shows whether the estimate holds at every tap; R83 itself was not routed.
