=====================================================
R104: first build of revision 4.0 with 8-bit signatures
=====================================================

R104 is the first layout of main's revision 4.0, whose gearbox compares 8-bit signatures of the data in hunt (7a03469).
It ran ``make signoff`` from a clean clone of 9617ef3 with the lock beside it, an empty build folder and an empty home, on 8 threads, without a stop.
The floorplan check passes: the synthesized cells leave the starting utilization over the L within 52%, where R99's full-data registers had taken it to 52.8%.

Verdict
=======

``SIGNOFF FAIL``, 26 passed, failed ``electrical``, ``goals`` and ``record``, open ``routing``, ``parasitics`` and ``faults`` on their rows of ``signoff/pending``.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst _65964_/A1 2.665 ns (at most 2.507), _59155_/B 2.642 ns (at most 2.507)
   FAIL  goals        9 of 10 items passed
         fail setup_slack_func_slow_1p08V_125C_ns: 0.1664 (at least 0.2)
   FAIL  record       15 of 17 items passed
         fail excepted_endpoints: 27843, recorded as 27779 (within 0.02)
         fail wire_length_um: 2.109e+06, recorded as 2.053e+06 (within 4.11e+04)

``record`` compares with release 3.0's figures in ``runs/signoff.csv``, which this run did not replace.
The own checks failed on the tree stage (skew 0.395 ns against 0.3 ns) and on the clock report (routed skew 0.409 ns against 0.4 ns, derated spread 0.613 ns against 0.6 ns, 14 of 73 taps more than 0.05 ns from the estimate); reset, floorplan, scan, the drop at the front end's straps, capture timing and the density windows passed.

Causes
======

Both slew misses and the slowest path come from logic placed on both sides of an SRAM row.
Link 3's line writer has 98 cells in the lower band and 68 south of the lower SRAM row, and its frame decoder 35 and 24.
The three nets over the slew limit each have one load, 270 to 540 um from a driver already at its largest size (``sg13g2_o21ai_1``, ``sg13g2_a21oi_2``), and the routed repair skipped them, since its split needs two loads:

.. code-block:: text

   [WARNING FLW-0980] eco: _31998_ misses its load or slew limit but has no driver cell and two loads to split
   [WARNING FLW-0980] eco: _26361_ misses its load or slew limit but has no driver cell and two loads to split
   [WARNING FLW-0980] eco: _32029_ misses its load or slew limit but has no driver cell and two loads to split

The slowest path runs from link 3's ``write_pointer[1]`` to its ``overflow`` register, through a ``sg13g2_a21oi_2`` that drives 232 fF across the row (1.738 ns) and a ``sg13g2_buf_1`` that drives 211 fF (0.934 ns).
The routed repair saw it at 0.106 ns, above its margin of 0.05 ns, and left it.
The routed repair now drives a net with one load through a ``sg13g2_buf_4`` beside its driver, and repairs setup to the goal's 0.2 ns plus 0.05 ns (70316fb).

The tree stage's session balanced the word clock to 0.199 ns of skew (derated), while the clock report's estimate of the same database gave 0.395 ns.
Databases written at each step of the stage and read in a fresh session showed the cause: the net below link 1's RAM clock gate crosses the upper SRAM row, and it carried 122.5 fF of wire in one global route and 49.8 fF in another.
Its register ``ram_address[9]``, beside the leaf buffer north of the row, came at 1.745 ns on the report's estimate and at 1.756 ns routed, against a latest register of 2.140 and 2.165 ns.
The tree stage now ends with a trim in a session of its own, on the clock report's fresh estimate (d024fb7): on R104's tree it added 70 pad cells, and the estimate of the result is 2.165 ns of insertion, 0.227 ns of skew and 0.441 ns of derated spread.

Figures
=======

Slow corner unless stated, from sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - R104
     - R99 (full-data history)
   * - core power (goal at most 42.8 mW)
     - 41.48 mW
     - 41.96 mW
   * - ``power_mw``
     - 188.79 mW
     - 189.28 mW
   * - setup func slow / typ / fast
     - **+0.166** / +2.130 / +3.003 ns
     - +0.441 / +2.241 / +3.175 ns
   * - hold func slow / typ / fast
     - +0.273 / +0.153 / +0.079 ns
     - +0.245 / +0.142 / +0.080 ns
   * - word clock, tree stage: insertion / skew / derated spread
     - 2.140 / **0.395** / 0.598 ns
     - 2.196 / 0.389 / 0.598 ns
   * - word clock, routed
     - 2.165 / **0.409** / **0.613** ns
     - 2.181 / 0.370 / 0.578 ns
   * - bus lag slow / fast, register spread
     - 3.534 to 4.390 / 1.317 to 1.836 ns, 0.130 ns
     - 3.545 to 4.246 / 1.323 to 1.784 ns, 0.092 ns
   * - static drop
     - 1.340%
     - 1.342%
   * - logic cells, cell area
     - 30,730, 677,016 um2
     - 31,594, 698,586 um2
   * - DRC / LVS / antenna
     - clean / clean / clean
     - clean / clean / clean
   * - clock-pin slew, typical
     - 109 ps
     - 133 ps
   * - coverage lines / branches, mutants
     - 99.46% / 98.38%, 30 of 30 and 20 of 20
     - 99.46% / 98.39%, 30 of 30 and 20 of 20

The routed repair again
=======================

R104's routed database before the repair (``5_3_fillcell.odb``) was then taken through the routed repair of 70316fb and the finishing stages in the same build folder, on 7 threads, and signed off again without ``--record``.
The repair drove the three nets through a ``sg13g2_buf_4`` beside each driver and sized two cells on the three paths under 0.25 ns:

.. code-block:: text

   [INFO FLW-1260] eco: _31998_ driven through a sg13g2_buf_4 beside its driver, its one load 605 um away
   [INFO FLW-1260] eco: _26361_ driven through a sg13g2_buf_4 beside its driver, its one load 296 um away
   [INFO FLW-1260] eco: _32029_ driven through a sg13g2_buf_4 beside its driver, its one load 560 um away
   eco after slow: setup 0.290 ns (tns 0.000 ns, 0 endpoints), hold 0.273 ns (tns 0.000 ns, 0 endpoints)

``SIGNOFF FAIL``, 28 passed, failed only ``record`` (against release 3.0's figures, as before), open ``routing``, ``parasitics`` and ``faults``.
``electrical`` passes 28 of 28, and slow setup is +0.290 ns, with every other figure above within 0.01 ns or 0.1% of R104's.
The tree is R104's, so the tree stage's verdict and the clock report fail as above (routed 2.165 / 0.409 / 0.613 ns).
A build from a clean clone with both repairs and the trim followed (R105).
