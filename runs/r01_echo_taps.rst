============================================
R01: first synthesis and the echo-tap count
============================================

The first synthesis of the full RTL (Yosys through the flow's synthesis step, slow-corner Liberty, ``ABC_AREA`` 1, ABC buffers removed) was run with ``ECHO_TAPS`` at its planned 8 and then at 10, 11 and 12, each as its own flow variant.
Cells are counted as standard cells less buffers, delay cells and ties (the sign-off's logic cells), with pads, SRAMs and the front end left out.

.. list-table::
   :header-rows: 1

   * - ``ECHO_TAPS``
     - standard cells
     - buffers
     - logic cells
     - flip-flops
     - logic cell area (um2)
   * - 8
     - 34,842
     - 7,360
     - 27,480
     - 4,542
     - 432,205
   * - 10
     - 37,392
     - 7,926
     - 29,464
     - 4,742
     - 457,169
   * - 11
     - 38,445
     - 8,199
     - 30,244
     - 4,810
     - 469,440
   * - 12
     - 39,658
     - 8,436
     - 31,220
     - 4,874
     - 481,656

Each tap adds about 890 logic cells over the four links, against the plan's 350, because the canceller forms the exact 19-bit sum of its weights rather than a truncated one.
With 8 taps the design is 2,520 cells short of the planned 30,000, and 11 taps comes nearest (244 over), so ``ECHO_TAPS`` is set to 11 at the chip top.

These syntheses ran on the RTL before the ring and arbiter units were committed, so their counts differ slightly from later runs (30,528 logic cells at 11 taps in R03).
Not checked in this run: timing of the 10 to 12 tap variants, which only synthesized.
