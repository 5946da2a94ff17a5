=====================================
R105: release build of revision 4.0
=====================================

R105 is the layout of revision 4.0 with 8-bit signatures, with the routed repair and the tree stage's trim that R104 called for (``runs/r104_signature_build.rst``).
It ran ``make sealed-gds`` from a clean clone of d024fb7 with the lock beside it, an empty build folder and an empty home, on 7 threads, without a stop.
Before sign-off the clone was fast-forwarded to cb4af7d, which adds only the bench's cases of R103 and run records; no file that the flow reads differs.
The first sign-off run failed ``rebuilt`` only, because ``make sealed-gds`` does not write the fresh copy of the front end's LEF that ``make signoff`` writes first ("there is no file build/views/coax_frontend.lef"); ``make views-check`` and ``signoff run --record`` then ran on the same database.

Verdict
=======

``SIGNOFF OPEN``, 28 passed, open ``routing``, ``parasitics`` and ``faults``, each on its row of ``signoff/pending``, with ``--record`` (``runs/signoff.csv``).

.. code-block:: text

   OPEN  routing      6 of 7 items passed
   OPEN  parasitics   0 of 3 items passed
   OPEN  faults       11 of 13 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mookaite_chip (not signed off): 28 passed; open: routing, parasitics, faults; not applicable: frozen, levels, record

The two ``tool:`` rows fail as in R97 with signoff 1.6d ("12 of 40125 loaded nets have no or partial parasitics", "60 nets above Metal5").
The two planted faults of the clock report have no passing baseline, because the report fails on the per-tap estimate below.

Own checks: the netlist reset simulation, the floorplan check (starting utilization over the L 52.3%), scan shift through four chains (5,003 flops), the tree stage's verdict, the drop at the front end's straps, capture-mode timing (49 hold misses between roots, all masked) and the density windows passed.
The clock report failed on the per-tap estimate only.

The word clock
==============

The tree stage's trim added 70 pad cells, as on R104's tree, since the placement and tree are R104's:

.. code-block:: text

   [INFO FLW-0971] word_clk leaves: 63 cells ahead of leaf buffers, 7 ahead of clock pins; insertion 2.247 ns, skew 0.199 ns
   [INFO FLW-1261] word_clk trim: 70 pad cells from word_clk_leaf_pad_644 on, 70 cells legalized
   totals 4226 sinks (1679 behind clock gates), insertion 2.165 ns, skew 0.227 ns, derated spread 0.441 ns
   verdict PASS

On sign-off's extraction the routed tree has 2.227 ns of insertion, 0.286 ns of skew and 0.503 ns of derated spread, within 2.4, 0.4 and 0.6 ns.
Nine of 73 taps lie more than 0.05 ns from the estimate, all later than estimated: the lower band's east taps and link 3's line-writer gates (+0.059 to +0.160 ns), the two SRAM write clocks of link 3 (+0.074 and +0.095 ns), link 2's echo-canceller weight gate (+0.080 ns at its latest sink) and ``word_clk_tap_middle_3`` (+0.055 ns).
These are R104's late taps less 0.02 to 0.04 ns each, and R93 found the same region, every stage below the middle drop's node in the lower band, routing 5 to 7% slower than estimated.

Figures
=======

Slow corner unless stated, from sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - R105
     - R104 after its routed repair
     - R90 (release 3.0)
   * - core power (goal at most 42.8 mW)
     - 41.60 mW
     - 41.48 mW
     - 40.83 mW
   * - ``power_mw``
     - 188.91 mW
     - 188.79 mW
     - 188.16 mW
   * - setup func slow / typ / fast
     - +0.317 / +2.143 / +3.014 ns
     - +0.290 / +2.130 / +3.003 ns
     - +0.438 / +2.247 / +3.158 ns
   * - setup shift and capture slow / typ / fast
     - +2.997 / +3.757 / +4.188 ns
     - +2.990 / +3.751 / +4.183 ns
     - +3.180 / +3.839 / +4.212 ns
   * - hold func slow / typ / fast
     - +0.259 / +0.154 / +0.079 ns
     - +0.273 / +0.153 / +0.079 ns
     - +0.197 / +0.142 / +0.074 ns
   * - word clock, tree stage: insertion / skew / derated spread
     - 2.165 / 0.227 / 0.441 ns, PASS
     - 2.140 / 0.395 / 0.598 ns, FAIL
     - 1.842 / 0.255 / 0.435 ns, PASS
   * - word clock, routed
     - 2.227 / 0.286 / 0.503 ns
     - 2.165 / 0.409 / 0.613 ns
     - 1.875 / 0.269 / 0.453 ns
   * - word clock, routed fast corner
     - 0.988 / 0.156 / 0.251 ns
     - 0.961 / 0.214 / 0.304 ns
     - 0.855 / 0.168 / 0.250 ns
   * - taps within 0.05 ns of the estimate
     - 64 of 73
     - 59 of 73
     - 69 of 72
   * - bus lag slow / fast, register spread
     - 3.534 to 4.364 / 1.317 to 1.828 ns, 0.130 ns
     - 3.534 to 4.390 / 1.317 to 1.836 ns, 0.130 ns
     - 3.544 to 4.233 / 1.312 to 1.785 ns, 0.141 ns
   * - static drop ``VDD`` / ``VSS``, and at the front end's straps
     - 1.341% / 1.271%, 1.488% / 1.466%
     - 1.340%
     - 1.336% / 1.265%, 1.482% / 1.458%
   * - logic cells, cell area
     - 30,730, 678,134 um2
     - 30,730, 677,067 um2
     - 30,487, 672,636 um2
   * - DRC / LVS / antenna
     - clean / clean / clean
     - clean / clean / clean
     - clean / clean / clean
   * - clock-pin slew, typical
     - 116 ps
     - 109 ps
     - 124 ps
   * - coverage lines / branches, mutants
     - 99.46% / 98.38%, 30 of 30 and 20 of 20
     - 99.46% / 98.38%, 30 of 30 and 20 of 20
     - 99.46% / 98.37%, 29 of 30 and 20 of 20

The slowest path at the slow corner is still in link 3's line writer, whose logic the placer puts on both sides of the lower SRAM row (98 cells in the lower band and 68 south of the row in R104's placement, which R105 shares).
The hand-off views were written from R105's final database and each read back (``make handoff-views``, 21 views, ``runs/r105_handoff_manifest.txt``), and the routed picture is ``runs/r105_routed.png``.
