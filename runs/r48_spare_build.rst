=====================================================================
R48: first full build of revision 2.0; slew and word-clock misses
=====================================================================

The first build of revision 2.0 ran ``make signoff JOBS=8`` in a copy of the working tree (flow at deb0c61, with the floorplan check as it stood then), from synthesis to the sealed and filled GDS.
Synthesis kept all 32 revision tie cells, and the floorplan step set them dont_touch and left them whole (``16 revision tie pairs set dont_touch``).

Placement and the spare stage
=============================

The first two tries of the spare stage stopped the flow, and each was fixed before this build.
A single box over each link's CDR registers covered 741 by 813 um for link 2 and 940 by 1,050 um for link 3, because their phase registers lie about 700 um from their input registers, so the boxes became the register groups of the specification.
An island in the writers' channel, a blockage that only limits density, failed the legalizer's row check (``DPL-0004 Placed in rows check failed (36)``), so the stage now keeps islands off every blockage.
The tree builder then took the spare flops' tied clock nets as clock nets and stopped (``ODB-0372 Attempt to disconnect iterm spare_04_flop_1/CLK of dont_touch net spare_04_low_7``), so ``flow/clock_trees.tcl`` now leaves out nets driven by a tie cell.

.. code-block:: text

   spare cells: islands 60 (54 on the 200 um pitch, 6 beside likely changes, 0 for reach)
   spare cells: island 44 cells, 70.6 um x 7.56 um, 504.4 um2 of cells, 66 inputs on 9 tie-low cells
   spare cells: spare cells 2640, 30264 um2; logic cells 36252, 585425 um2 (spare area 5.17% of the logic's)
   spare cells: farthest logic cell outside the CDR boxes 124.7 um from an island, 0 beyond the 150 um bound
   [INFO FLW-0940] slow corner: worst setup slack 0.606 ns, tns 0.000 ns

The input count of 66 left out the flops' clock pins, whose signal type is CLOCK; all 68 inputs were tied, and the count was corrected after this run.
Global routing had no overflow (Metal2 27.1%, Metal3 21.9% used), and detailed routing ended with 0 violations.

Sign-off and the own checks
===========================

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 242 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _67005_/B 2.519 ns (at most 2.507), _67004_/Y 2.516 ns (at most 2.507)
   ERROR faults       4 of 6 items passed, 71 s
           error sram_in_notch: the command fails without the fault: floorplan check: FAIL (5 problems)
   FAIL  record       13 of 16 items passed, 0 s
           fail cell_area_um2: 6.9623e+05, recorded as 6.6402e+05 (within 1.33e+04)
   OPEN  parasitics   0 of 3 items passed, 223 s
   OPEN  routing      6 of 7 items passed, 337 s
   SIGNOFF FAIL mookaite_chip (not signed off): 27 passed; failed: electrical, faults, record; open: routing, parasitics
   word_clk slow: 4089 sinks, insertion 2.411 ns, skew 0.339 ns, derated spread 0.571 ns
   word_clk budgets: insertion over 2.4 ns, skew within 0.4 ns

Setup was +0.560 ns at the slow corner and hold +0.033 ns at the fast one; LVS and DRC passed.
The floorplan check of that time derived the CDR boxes from the final placement, where cells on a box's edge fall just outside it, and failed its distance tests; it now reads the boxes that the spare stage stored, and the ``faults`` errors went with it.
The record failed because the spare cells and release 1.2's logic move the cell area (+4.9%) and the wire length (+5.8%), and ``--record --only size,placement,routing,sdc,constrained,exceptions,slack,power,bench`` on this build renewed ``runs/signoff.csv``.

Slew
====

A ``sg13g2_a21oi_1`` drives a single load 320 um away, across an SRAM row's pin edge.
The routed repair stage's own extraction read the same 2.519 ns, but its split leaves a net with one load whole, so the stage now sizes up the driver of every net whose standard-cell load comes within 20% of the slew limit.
On this build's input it sized two drivers (``_67004_`` and ``_58645_``, both to ``sg13g2_a21oi_2``).

Word clock
==========

The latest registers are link 3's line writer in the lower band, under the band's second tap, which has no pad left for the routed stage to remove:

.. code-block:: text

   2.532 at u_core.u_link3.u_line_writer.ram_data[13]$_DFFE_PN0P_/CLK  <- clkbuf_5_2__f_word_clk_tap_band0_2_out_part
   1.663 at clkbuf_0_word_clk_tap_band0_2_out/A  <- word_clk_tap_band0_2 sg13g2_buf_8
   1.470 at word_clk_tap_band0_2/A  <- word_clk_trunk_band0_2 sg13g2_buf_16
   0.834 at word_clk_trunk_west_4/A  <- word_clk_trunk_west_3 sg13g2_buf_16

These arrivals include the 0.121 ns ahead of the clock report's reference.
Against R34 the same path was 56 ps later: the upper band's trunk now has two nodes in place of three, its first node 150 um further east, and the trunk buffers ``word_clk_trunk_west_3`` and ``west_4`` each took 19 ps longer.
The routed word-clock stage now sizes such a tap up to ``sg13g2_buf_16`` and lets it drive the loads of the tree's first buffer, which is taken out.
On this build's routed database the stage alone gave:

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - R48, sign-off's extraction
     - R48 with the tap change, the stage's extraction after its route
   * - insertion (ns)
     - 2.411
     - 2.360
   * - skew (ns)
     - 0.339
     - 0.330

The whole flow with both changes is R49.

Metal-only trial on this build
==============================

``make metal-trial JOBS=4`` ran on this build's final database as a try of the scripts, and is not the trial's record (R52).
It moved ``REVISION`` bit 0 to its tie-high cell, put ``spare_44_strong_1`` on ``net11457`` (300.2 um), routed 5 nets and held 39,715, and its frozen check passed with 0 cells added, removed, resized or moved.
Its ``electrical`` check failed on the same slew miss as the start.
