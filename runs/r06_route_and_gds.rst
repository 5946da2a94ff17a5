================================
R06: route, fill and GDS
================================

The run 6 clock-tree database of R05 was routed with ``make do-5_1_grt``, ``make do-5_2_route do-5_3_fillcell do-5_route`` and streamed with the targets in ``flow/finish.mk``, on eight pinned threads.
Its placement predates the scan stitch in the flow, so the chains are open in this database.

Global route
============

The first global route stopped in the legalization after ``repair_design``:

.. code-block:: text

   [INFO DPL-0035]  wire11166
   [ERROR DPL-0036] Detailed placement failed.

Repair puts the repeaters of a long net where its route runs, which can be on the front end, and the legalizer's default reach of 500 sites (240 um) does not get a cell out of the 640 um notch.
``flow/route_legalize.tcl`` widens that reach to 700 um by 500 um for the global-route stage only, and the second run legalized every cell (largest move 283 um).
Global routing then had no overflow at 11.6% usage (Metal2 25.6%, Metal3 21.0%, Metal4 6.4%, Metal5 5.7%) and took 7 min 19 s with its repair.
The stock antenna repair cleared 111 violations, and the second pass with a 20% margin found none.

Detailed route
==============

294,830 fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``) went in before detailed routing, which ended with no violation after six iterations (7,637, 1,578, 16, 5, 5, 0) in 16 min 54 s.
The detailed routes broke the antenna rule on 8 nets, which the margin at global route had not foreseen:

.. code-block:: text

   [INFO ANT-0002] Found 8 net violations.
   [INFO ANT-0001] Found 9 pin violations.

With the rows full, the stock diode round after detailed routing has no room.
``flow/route_antenna_repair.tcl`` runs before the fill step, takes the fill out, inserts diodes and routes again, up to three rounds.
The first round inserted 17 diodes and left 2 nets, and the second inserted 5.
The third check found none, and the fill went back in (294,799 cells).
The two rounds took 15 min together, as each reruns the router's first passes.

Timing on the routed database
=============================

``scripts/clock_report.tcl`` read the extracted ``6_final.spef`` with one corner loaded at a time, with the SDC's derates for the slacks and without them for the clock figures:

.. code-block:: text

   slack slow: setup -0.807 ns (tns -13.015 ns), hold -0.059 ns (tns -0.147 ns)
   word_clk slow: 4073 sinks, insertion 2.543 ns, skew 0.440 ns, derated spread 0.680 ns
   out_data slow: 33 bus registers clocked within 0.164 ns, 4.287 ns after out_clk; out_fwd_clk pin 4.595 ns; lag 3.324 to 3.764 ns
   slack fast: setup 2.939 ns (tns 0.000 ns), hold -0.012 ns (tns -0.029 ns)
   word_clk fast: 4073 sinks, insertion 1.291 ns, skew 0.370 ns, derated spread 0.483 ns
   out_data fast: 33 bus registers clocked within 0.057 ns, 1.876 ns after out_clk; out_fwd_clk pin 1.945 ns; lag 1.226 to 1.627 ns

The flow's own final report, with both corners in one session, reads -1.72 ns on the bus outputs, which the single-corner figures do not show.

The worst setup paths at the slow corner are real:

- ``u_link2.u_echo_canceller.error_register`` to its tap weights (-0.81 ns) runs through nets of 0.18 to 0.22 pF with slews of 1.1 to 2.0 ns, because link 2's echo canceller was placed apart from its own clock gate and registers. Its clock gate sits in the east arm and its 154 gated registers in the west strip.
- ``u_output_arbiter`` line-reader selects to ``bus_data`` (-0.77 ns) lose their margin in the ``out_clk`` tree. That tree hangs behind the bus offset and crosses the SRAM bank, so its latency reaches 6.7 ns with leaf-net slews up to 1.35 ns, and the 5% derates on it cost more than the period allows.

The double width and spacing on Metal4 and Metal5 did not keep the trunks there.
Of their 19.8 mm of wire in ``6_final.def``, 8.1 mm lie on Metal2, 11.0 mm on Metal3, 0.56 mm on Metal4 and 0.07 mm on Metal5, so the routed trunk is slower than the balancing's Metal4 estimate, and the far taps end up late.

GDS
===

``make sealed-gds`` (``flow/finish.mk``) streamed ``6_final.def`` with the kit's cells, SRAM and pad layouts, leaving ``coax_frontend`` an empty cell, then added the kit's seal ring on the die edge, an Activ fill of 3.4 um squares at a 5 um pitch outside every cell's outline (``flow/active_fill.py``) and the kit's Metal1 to TopMetal2 fill inside the ring.
The final report with extraction took 4 min 2 s, the stream 19 s, the seal ring 18 s, the Activ fill 24 s and the kit's metal fill about 8 min.

The first stream listed the SRAM's placeholder cells as errors, because a ``\d`` in the empty-cell pattern was lost on its way through make, so the pattern now names them literally.
The Activ fill first ran after the kit's metal fill and placed only 7 squares, since it keeps clear of every instance, the kit's fill cells too, so it now runs first (39,791 squares).
Summed over the shapes without merging, Activ covers 33.7% of the die before the fill and 6.9% more with it, against the 35% of AFil.g, and GatPoly covers 10.1%, against the 15% of GFil.g, which no fill adds yet.

.. list-table::
   :header-rows: 1

   * - figure
     - R04 trial
     - R06
   * - global-route overflow
     - 0
     - 0
   * - detailed-route violations
     - not routed
     - 0
   * - antenna violations (``check_antennas``)
     - not routed
     - 0, with 22 diodes after detailed routing
   * - setup slack, slow / fast
     - -0.03 ns at global route
     - -0.807 ns / +2.939 ns
   * - hold slack, slow / fast
     - not repaired
     - -0.059 ns / -0.012 ns
   * - word_clk insertion and skew, slow
     - 3.80 ns, not measured
     - 2.543 ns, 0.440 ns
   * - bus lag behind ``out_fwd_clk``
     - not built
     - 3.32 to 3.76 ns slow, 1.23 to 1.63 ns fast

Not met: setup at the slow corner (the two path families above), hold by up to 59 ps, and the word-clock budgets of 2.4 ns and 0.4 ns (the limits of 2.7 ns and 0.6 ns hold).
The bus registers spread by 164 ps at the slow corner, against 150 ps.
Not run: sign-off (``signoff run``), the kit's DRC and density decks on the GDS, LVS and the stricter antenna deck. GatPoly has no fill.
The front end has no layout view, so its cell is empty in the GDS.
