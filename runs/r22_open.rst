===============================================================
R22: leaf splits, hold list and net splits; sign-off gives OPEN
===============================================================

R21b left one scan input of line reader 2 at -0.030 ns of hold at the fast corner and two clock pins at 208.6 ps of slew at the typical corner.
This run rebuilt the die from the clock tree on at 0312a33's flow (commits 07f10b6 to 0312a33), in a build folder that took R17's results up to detailed placement, whose stages no commit since 897bd9a has changed.
It adds, against R21b:

- leaf splits: a leaf whose registers' box has its centre over an SRAM is split at the widest gap between its registers under a second buffer (``flow/clock_leaves.tcl``);
- the routed repair stage's hold list at the fast corner (``flow/eco_hold.tcl``) and its split of nets that still miss their load or slew limit (``flow/eco_split.tcl``).

Flow (8 threads)
================

.. code-block:: text

   [INFO FLW-0968] clock leaf clknet_5_24__leaf_word_clk_tap_band0_2_out split: 1 and 4 registers, 291 um apart
   [INFO FLW-0968] clock leaf clknet_5_15__leaf_word_clk_tap_band0_2_out split: 3 and 1 registers, 280 um apart
   [INFO FLW-0968] clock leaf clknet_5_12__leaf_word_clk_tap_band0_2_out split: 4 and 1 registers, 284 um apart
   [INFO FLW-0968] clock leaf clknet_4_8__leaf_word_clk_tap_band1_2_out split: 3 and 2 registers, 295 um apart
   [INFO FLW-0968] clock leaf clknet_4_14__leaf_word_clk_tap_band0_1_out split: 3 and 1 registers, 321 um apart
   [INFO FLW-0967] 173 clock leaf drivers moved onto their registers' centre, the farthest from 552 um; 5 leaves split
   [INFO FLW-0960] word_clk after balancing: insertion 2.404 ns, skew 0.238 ns over 4077 sinks
   [INFO FLW-0966] spi test root: trees 0.452 ns (spi_sck) and 2.165 ns (register file), 3 sg13g2_dlygate4sd3_1 give 2.017 ns
   global route repair: 106 slew, 150 capacitance violations (with the margins), 234 buffers in 215 nets;
       64 endpoints under the 0.3 ns setup margin, final +0.171 ns; 39 hold buffers
   detailed route: 0 violations; antenna rounds: 15 nets, 27 diodes, then 0
   eco hold fast: 0 endpoints under 0.030 ns, worst 0.055 ns
   eco before slow: setup -0.293 ns (tns -0.755 ns, 4 endpoints), hold 0.145 ns (tns 0.000 ns, 0 endpoints)
   eco before: 36 slew, 37 capacitance violations
   [INFO FLW-0982] eco: net10095 split, 4 of 8 loads behind a sg13g2_buf_4 (setup 0.692 ns)
   eco: 3 cells new or resized, 7 nets to route again
   eco after slow: setup 0.300 ns (tns 0.000 ns, 0 endpoints), hold 0.145 ns (tns 0.000 ns, 0 endpoints)
   eco after: 36 slew, 36 capacitance violations

The 36 slew and capacitance counts left are the pad pins at the board load, which sign-off judges against the pads' own tables.
Stage times: clock tree 6 min 13 s, global route 9 min 2 s, detailed route 19 min 19 s, antenna rounds and fill 11 min 29 s, routed repair 10 min 56 s, final report 5 min 3 s, then the GDS steps.
The global route again read link 1's writer light: +0.171 ns there, -0.293 ns on the extraction; the routed repair stage sized two cells and made it +0.300 ns.

Sign-off (2,252 s)
==================

``signoff run signoff/mookaite_chip.toml --record -j 8`` from the build folder's clone, with an empty home; this run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       15 of 15 items passed
   PASS  lvs          27 of 27 items passed      (330,977 instances, 39,749 nets, 64 ports)
   OPEN  routing      6 of 7 items passed        (top_layer: the 60 port nets at the bond pads)
   OPEN  drc          3 of 6 items passed        (AFil.g2 1, M2Fil.h 3, M3Fil.h 2 windows over the front end)
   OPEN  parasitics   0 of 3 items passed        (the 12 analog nets, special wiring)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mookaite_chip (not signed off): 28 passed; open: routing, drc, parasitics;
         not applicable: frozen, levels, record

.. list-table:: Slack (ns), sign-off's extraction
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.300 / +2.189 / +3.013
     - +0.145 / +0.122 / +0.051
   * - shift
     - +3.181 / +3.862 / +4.243
     - +0.145 / +0.122 / +0.055
   * - capture
     - +3.181 / +3.862 / +4.243
     - +0.145 / +0.122 / +0.055

Other figures: IR drop 1.32% VDD and 1.25% VSS (at the front end), power 242.2 mW, 30,475 logic cells, 663,896 um2 placed (61.3%), 2.004 m of wire, 0 router violations and 0 open nets, clock-pin slew at most 45.5 ps at the typical corner, coverage 98.7% of lines and 96.8% of branches, mutants 93% and 100% in control logic, faults 6 of 6 seen.

Own checks (``make own-checks``, 622 s): all pass.
The reset simulation of the netlist, the floorplan check with the routed signal layers and four chains of 1,205, 1,205, 1,204 and 1,204 flops, the scan shift, the drop at the front end's straps, the capture timing check (0 unmasked misses at each corner) and the front end's window densities pass.
The clock report passes its limits, but the word clock is over its budgets:

.. code-block:: text

   flow's extraction:      word_clk slow: 4077 sinks, insertion 2.347 ns, skew 0.423 ns, derated spread 0.644 ns
   sign-off's extraction:  word_clk slow: 4077 sinks, insertion 2.418 ns, skew 0.463 ns, derated spread 0.690 ns
                           word_clk budgets: insertion over 2.4 ns, skew over 0.4 ns
   bus registers within 0.113 ns (slow) and 0.034 ns (fast); lag 3.454 to 4.175 ns slow, 1.288 to 1.766 ns fast

R17 had 2.338 ns and 0.381 ns on sign-off's extraction.
The leaf moves and splits put the tree's delay into longer branch wires ahead of the moved buffers, and the taps are padded to their mean arrivals on the placement estimate, which does not see that; the spread within the taps that carry moved leaves grew.
The budgets (2.4 and 0.4 ns) are missed by 18 and 63 ps; the limits (2.7 and 0.6 ns) are met, and sign-off's clock checks pass.
Arrivals of the word_clk registers by tap on sign-off's slow SPEF, read after the run with the late derate of the func constraints (so about 5% above the clock report's nominal figures):

.. code-block:: text

   word_clk_tap_band0_1     57 sinks  min 2.259  mean 2.387  max 2.533   (+1 behind its split buffer, 2.499)
   word_clk_tap_band0_2    133 sinks  min 2.219  mean 2.305  max 2.478   (+6 behind split buffers, 2.369 to 2.469)
   word_clk_tap_band1_2     77 sinks  min 2.222  mean 2.370  max 2.539   (+2 behind a split buffer, 2.295)
   word_clk_tap_west_3     457 sinks  min 2.082  mean 2.221  max 2.243
   word_clk_tap_west_4     288 sinks  min 2.053  mean 2.188  max 2.208
   word_clk_tap_east_1     619 sinks  min 2.310  mean 2.321  max 2.330

The latest registers hang on the band taps, whose leaves were the ones moved across or split at the SRAM rows, with up to 0.32 ns between a band tap's first and last register; the earliest are in the west strip.
Not done in this run: balancing the taps again after the leaf moves on the global route's parasitics, as the bus taps are (``flow/bus_rebalance.tcl``), and padding the west strip's early taps toward the band taps.

Not run
=======

- This build is not a clean-clone ``make signoff``: it took R17's results up to placement (whose inputs are unchanged) and ran the flow from the clock tree on with the committed scripts.
- The hand-off views, the risk report and the release bars were not run on this build; the specification's Known risks tables are still R17's.
