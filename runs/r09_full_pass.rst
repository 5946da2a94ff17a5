=======================================
R09: the configured build through GDS
=======================================

The configured build was taken from synthesis to the sealed, filled GDS with ``make sealed-gds`` on eight pinned threads, with the scan chains stitched after the first placement.
It is the database that the full sign-off run of R10 judges.
Each stage was restarted from the one before it whenever a hook changed, and the runs that decided something are listed below.

Placement
=========

Global placement took 4 min 50 s and the whole placement 11 min; the four chains hold 1,205, 1,205, 1,204 and 1,204 flops with five lock-up latches.
The slow corner's worst setup slack with ideal clocks is +0.488 ns.

Two things had to change on the way.
With ``scan_en`` left free in the flow, the placement gate first listed 4,878 scan enables as unconstrained endpoints; sign-off holds ``scan_en`` by case analysis in both modes, so the gate now leaves the scan flops' and clock gates' SCE out.
The first chain-head delay lines vanished in global placement, because its ``remove_buffers`` strips every buffer and a delay cell counts as one, so the stitch now marks them ``dont_touch`` once their supplies are joined.

Clock trees
===========

The first tree stage repaired the bus outputs against the forwarded clock with both corners loaded, found all 33 failing by up to 2.53 ns and resized or buffered all of them, which the single-corner figures do not support.
The flow's constraints therefore drop the bus outputs from repair once the tree is built (the bus is balanced by hand and judged one corner at a time by sign-off).
Dropping them for the whole flow instead let the placer pull the bus registers up to 1.36 mm from their pads, so the exception starts only after the tree.

The tree builder left four nets with 16 loads, against the kit's fanout limit of 8, and ``flow/clock_fanout.tcl`` splits each under two buffers of the driver's kind before the taps are balanced.
The balancing, on the placement's parasitics with the trunk estimated on Metal4:

.. code-block:: text

   word_clk after balancing: insertion 2.413 ns, skew 0.288 ns over 4077 sinks
   out_clk after balancing: insertion 4.892 ns, skew 0.091 ns over 33 sinks
   out_clk after balancing: insertion 4.379 ns, skew 0.105 ns over 661 sinks

The second ``out_clk`` group (the arbiter, the line readers and the SRAMs' read clocks) now branches off ahead of the offset along the SRAM bands and is padded to 0.5 ns ahead of the bus registers, in place of R06's single tap behind the offset.

``scripts/clock_report.tcl`` on the tree database, one corner a session with the placement estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - R06 (routed, extracted)
     - R09 after the tree (estimated)
   * - setup slack, slow / fast
     - -0.807 / +2.939 ns
     - +0.336 / +2.844 ns
   * - hold slack, slow / fast
     - -0.059 / -0.012 ns
     - +0.096 / +0.029 ns
   * - word_clk insertion and skew, slow
     - 2.543 and 0.440 ns
     - 2.519 and 0.433 ns
   * - bus registers' spread, slow
     - 0.164 ns
     - 0.104 ns
   * - bus lag, slow / fast
     - 3.32 to 3.76 / 1.23 to 1.63 ns
     - 3.50 to 4.35 / 1.32 to 1.91 ns

In shift mode the same database missed hold at the chain heads by 1.54 ns at the fast corner before the delay lines were kept, and on 388 functional D inputs at the crossings between the three clock roots, which shift mode does not capture (specification, section Scan).

Routing
=======

Global routing had no overflow at 12.5% usage (Metal2 27.5%, Metal3 22.7%, Metal4 6.7%, Metal5 6.5%) and took 8 min with its repair, which found 93 setup endpoints and inserted 102 hold buffers.
The flow's own figures there, with both corners in one session, were -0.024 ns setup and -0.065 ns hold.
Detailed routing ended with no violation after seven iterations (9,061, 1,686, 1,127, 17, 5, 5, 0) in 22 min.
The antenna rounds before the fill found 12 nets, then 4.
