=====================================================
R31: density budget of the windows over the front end
=====================================================

Sign-off's DRC in R19 and R28 failed six 800 um density windows that overlap the front end's abstract, and ``signoff/pending`` held them as faults of the command.
Such a row holds only if no legal fill outside the front end can bring the window to 25%.
This run measures that budget for each window on the real layout, and then fills the windows with the chip's own layers.

The layout is the build of 425fde1 (the same flow as R28).
Its ``6_1_merged.gds``, ``6_2_sealed.gds``, ``6_final.def`` and ``6_4_filled.gds`` were copied into a build folder of this run, and the fill steps ran there by hand and then through ``make -f flow/finish.mk`` with ``RESULTS`` pointed at it.
The judge is the kit's own decks on the filled GDS.

Windows
=======

The windows are named by their lower-left corner, and sign-off by their centre, 400 um up and right.
The kit's density deck on the build's own filled GDS:

.. code-block:: text

   AFil.g2  window_bbox_um : (400.000,1600.000) - (1200.000,2400.000)  ratio_percent : 23.863
   M2Fil.h  window_bbox_um : (400.000,1200.000) - (1200.000,2000.000)  ratio_percent : 20.989
   M2Fil.h  window_bbox_um : (0.000,1600.000) - (800.000,2400.000)     ratio_percent : 24.727
   M2Fil.h  window_bbox_um : (400.000,1600.000) - (1200.000,2400.000)  ratio_percent : 17.115
   M3Fil.h  window_bbox_um : (400.000,1600.000) - (1200.000,2400.000)  ratio_percent : 21.757
   M3Fil.h  window_bbox_um : (400.000,1200.000) - (1200.000,2000.000)  ratio_percent : 22.023

This layout misses AFil.g2 by 1.14 points, against the 0.23 points of R16's layout.

Budget
======

``scripts/density_budget.py`` produces the budget figures below from the filled GDS.
For each window and rule it measures the following:

- the room, which is the area outside the front end where the kit's rules allow fill, at every width of 1 um or more. For Activ it keeps AFil.c1 (0.42 um from Activ), AFil.c (1.1 um from GatPoly and Cont), AFil.d and AFil.e (1.0 um from NWell edges, nBuLay and TRANS), AFil.i (1.5 um from PWell:block edges) and 1.5 um from the front end's outline, and leaves out PWell:block itself. For Metal2 and Metal3 it keeps MxFil.c (0.42 um from the layer's drawn shapes and pins), MxFil.d (1.0 um from TRANS), the nofill and slit layers and the front end's ``NoMetFiller`` marker. The pad cells, the seal ring and the keep-out band count by their drawn shapes, and the fill may lie in the band (see Keep-out band).
- the coverage of the room by the densest pattern, which is the fill steps' squares and bars (4.9 um squares down to 1 um bars) at 0.42 um spacing, each size placed in what the larger sizes left.
- the drawn area, so that the best density is the drawn area plus the pattern's area, over the window's area.

The bound, with every um2 of the room filled, is the density that no pattern passes.

.. list-table:: Budget of the six windows (R31)
   :header-rows: 1

   * - rule
     - window
     - front end (um2)
     - room (um2)
     - room in the band (um2)
     - pattern's coverage (%)
     - drawn (um2)
     - best (%)
     - best without the band (%)
     - bound (%)
   * - AFil.g2
     - (400, 1600)
     - 324,192
     - 92,888
     - 44,950
     - 82.09
     - 105,978
     - 28.47
     - 22.71
     - 31.07
   * - M2Fil.h
     - (400, 1200)
     - 189,598
     - 165,792
     - 28,254
     - 64.86
     - 76,495
     - 28.76
     - 25.89
     - 37.86
   * - M2Fil.h
     - (0, 1600)
     - 275,808
     - 247,696
     - 12,818
     - 81.78
     - 58,157
     - 40.74
     - 39.10
     - 47.79
   * - M2Fil.h
     - (400, 1600)
     - 324,192
     - 199,960
     - 37,915
     - 73.24
     - 33,354
     - 28.10
     - 23.76
     - 36.46
   * - M3Fil.h
     - (400, 1200)
     - 189,598
     - 167,604
     - 24,754
     - 69.03
     - 90,570
     - 32.23
     - 29.56
     - 40.34
   * - M3Fil.h
     - (400, 1600)
     - 324,192
     - 133,754
     - 31,735
     - 71.79
     - 105,405
     - 31.47
     - 27.91
     - 37.37

Every window is 640,000 um2.
Every one of them can reach 25% with legal fill outside the front end, so none of the three rows was a fault of the command.
The other windows over the front end have more room (the script lists all nine for each rule).

Cause
=====

The Activ tiles of R16 are GatPoly squares over Activ squares, which put Activ on 63% of their footprint and need GatPoly's clearances (1.1 um from Activ, pSD, nSD:block and SalBlock, plus the 0.18 um enclosure).
In the AFil.g2 window they covered half of the room (46,746 um2 of 92,888 um2).
Activ alone needs only the Activ rules, and in 4.9 um squares at the 0.42 um of AFil.b it covers 85% of a large area.

The metal fill placed 4.5 um and 2.5 um squares in the core.
Around the front end much of the room lies in channels between wires, where neither square fits but a bar 1 to 2.9 um wide does, and in the M2Fil.h window at (400, 1200) bars now hold more than half of the Metal2 fill.
Over the pad ring only the kit's pattern filled Metal2, which covers at most 49% of the room that it finds (R16).

Fix
===

``flow/active_fill.py`` places the tiles as before, except within 40 um of the front end, and then Activ alone, in squares and bars from 4.9 um down to 1 um, wherever the Activ rules leave room: within the 40 um, and in the strips that the tiles leave elsewhere.
The Activ shapes keep 0.42 um from the tiles' Activ and 0.18 um from their GatPoly, 1.1 um from drawn Activ (which also keeps AFil.c from the contacts on it) and stay outside NWell.

``flow/metal_fill.py`` fills Metal2 and Metal3 with the same squares and bars within 400 um of the front end, and Metal2 with its 4.5 and 2.5 um squares in the rest of the pad ring too.
With the squares in the whole pad ring, Metal3 reached 57.99% of the die against the 60% maximum, so Metal3 enters the pad ring only near the front end, where it gave 53.41%.

Both steps place their new shapes from a free origin in each polygon and move each placed array onto the 5 nm grid, and every space carries 5 nm for that; the tiles keep their fixed origin.
The two steps read the layout and place fill through one module, ``flow/fill_layout.py``.

Results
=======

The kit's density deck on the filled GDS finds no window outside its limits.
Its last line:

.. code-block:: text

   INFO    | ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

.. list-table:: The six windows, before and after (the build's fill by the kit's deck, R31's fill by the budget script)
   :header-rows: 1

   * - rule
     - window
     - before (%)
     - R31 (%)
   * - AFil.g2
     - (400, 1600)
     - 23.86
     - 27.07
   * - M2Fil.h
     - (400, 1200)
     - 20.99
     - 28.15
   * - M2Fil.h
     - (0, 1600)
     - 24.73
     - 40.51
   * - M2Fil.h
     - (400, 1600)
     - 17.12
     - 27.86
   * - M3Fil.h
     - (400, 1200)
     - 22.02
     - 31.04
   * - M3Fil.h
     - (400, 1600)
     - 21.76
     - 30.86

.. list-table:: Density of the die in the kit's deck
   :header-rows: 1

   * - layer
     - limits (%)
     - before (%)
     - R31 (%)
   * - Activ
     - 35 to 55
     - 42.96
     - 45.11
   * - GatPoly
     - at least 15
     - 27.14
     - 26.21
   * - Metal1
     - 35 to 60
     - 47.20
     - 47.12
   * - Metal2
     - 35 to 60
     - 41.79
     - 53.10
   * - Metal3
     - 35 to 60
     - 50.19
     - 53.41
   * - Metal4
     - 35 to 60
     - 54.69
     - 54.52
   * - Metal5
     - 35 to 60
     - 56.56
     - 56.07
   * - TopMetal1, TopMetal2
     - 25 to 70
     - 46.11, 38.02
     - 46.11, 38.02
   * - windows below their minimum
     - AFil.g2, M1Fil.h to M5Fil.h
     - 6
     - 0
   * - windows above their maximum
     - AFil.g3, M1Fil.k to M5Fil.k
     - 0
     - 0

.. list-table:: Rule checks on R31's filled GDS
   :header-rows: 1

   * - check
     - rules
     - markers
   * - kit tables ``activfiller gatpolyfiller metalnfiller offgrid``
     - AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j, GFil.d, GFil.e, GFil.i, M1Fil.a2 to M5Fil.a2, M1Fil.c to M5Fil.c, and every layer's off-grid rule (211 categories)
     - 0
   * - the full deck's fill rules, in a short rule file in the build folder
     - AFil.a, AFil.a1, AFil.b, AFil.i, GFil.a, GFil.b, GFil.c, GFil.f, GFil.j, M1Fil.a1 to M5Fil.a1, M1Fil.b to M5Fil.b, M1Fil.d to M5Fil.d
     - 0
   * - ``scripts/frontend_window_density.py``
     - 9 windows for each of 6 rules, the front end at 35%
     - PASS

The rule file marked each planted fault of a small test layout (a 6 um Activ square, a 0.8 um Activ bar, Activ 0.3 um apart, GatPoly 0.5 um wide and 0.5 um apart, Activ partly under GatPoly, a 0.9 um Metal2 bar, Metal2 0.3 um apart and 0.5 um from TRANS); AFil.i and GFil.f had no planted fault.

In the keep-out band the fill now covers 77.3% of the area with Activ (54.2% before), 59.5% with Metal2 fill (41.2%) and 49.9% with Metal3 fill (24.3%), and GatPoly fill has left it.

Keep-out band
=============

The band along the front end's south and east edges is a hard placement blockage, so that no cell switches beside the front end, and only the front end's own nets cross it.
Fill is no netlist instance, carries no signal and never switches, so the specification's Floorplan section allows it in the band.
The budget shows that the band is needed: without it the best densities of AFil.g2 at (400, 1600) and M2Fil.h at (400, 1600) are 22.71% and 23.76%, below 25%.

Steps and times
===============

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - time
     - result
   * - ``flow/active_fill.py``
     - 1
     - 31 s
     - 70,480 tiles (961,029 um2 of Activ), 21,687 Activ squares and bars (196,615 um2)
   * - ``flow/metal_fill.py``
     - 4
     - 2 min 16 s
     - Metal1 724,792 um2, Metal2 1,673,258 + 573,846 um2 (near the front end), Metal3 596,875 + 376,723 um2, Metal4 1,053,848 um2, Metal5 1,408,772 um2
   * - kit ``filler.py -rd no_activ``
     - 1
     - 2 min 44 s
     -
   * - ``make -f flow/finish.mk`` of ``6_4_filled.gds`` from ``6_2_sealed.gds``, ``JOBS=4``
     - 4
     - 4 min 47 s
     - the same fill on every fill layer as the steps run by hand
   * - kit density deck
     - 4
     - 6 min 8 s
     - no window outside its limits
   * - kit tables ``activfiller gatpolyfiller metalnfiller offgrid``
     - 3
     - 11 min 7 s
     - no marker
   * - fill rule file
     - 1
     - 27 s
     - no marker
   * - ``scripts/density_budget.py``
     - 1
     - 5 min 37 s
     - every window reachable
   * - ``scripts/frontend_window_density.py``
     - 1
     - 1 min 12 s
     - PASS

The unchanged fill steps, run on the same sealed GDS through the shared module first, gave the build's own fill exactly.

Not run
=======

``signoff`` was not run on this GDS, neither its DRC nor its LVS, and the three density rows left ``signoff/pending`` on the kit's density deck alone.
Of the kit's decks only the density deck, the four tables above and the full deck's fill rules ran; the other tables and the antenna deck did not.
The front end's own layout is not in the GDS, so the clearance of its shapes to the fill along its outline rests on its own rules.
The extraction and the timing ignore the fill, and the coupling of the denser Metal2 and Metal3 fill to the front end's nets that cross the band was not estimated.
The budget's pattern is the densest that the fill steps know, not a proven optimum, and its bound is the only strict ceiling.
The kit's technology values give 1.0 um for AFil.b and 0.6 um for MxFil.b, where its full deck and rule table check 0.42 um; the fill follows the deck, and the Activ and metal shapes of this run would not meet the larger values.
