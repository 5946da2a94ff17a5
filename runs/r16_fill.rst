=================================
R16: density fill of the chip
=================================

R10's sign-off failed density alone: Activ covered 33.40% of the die against the 35% of AFil.g, and 24 windows of 800 um missed their 25% (AFil.g2 and M1Fil.h to M5Fil.h).
The fill steps were rebuilt on R09's sealed GDS (``6_2_sealed.gds``) in a build folder of their own, and measured with the kit's density deck and its fill rule tables.
Sign-off itself was not run on the result.

Cause
=====

The old Activ fill kept every instance's box clear by 1.5 um, and that includes the 311,138 via cells of the power grid and the routing, which hold metal only.
On R09's GDS, 25,928 tiles fit with them and 33,798 without them.
The fill cells were not the cause, since R06 had them in the rows too (294,830), and the rest of the difference to R06's 39,791 tiles was not traced, because R06's GDS is no longer at hand.

The metal windows missed for a second reason.
The logic bands and halos around the SRAM bank route little Metal2 and Metal3, and the kit's fill pattern (3.5 um squares on a 5 um pitch for Metal1 and Metal2, 4 um on 6 um above) covers at most 49% of the space it finds, so windows with no part of the front end still missed M2Fil.h:

.. code-block:: text

   M2Fil.h window (1200,1200) - (2000,2000)  ratio_percent 23.926
   M2Fil.h window (1200,1600) - (2000,2400)  ratio_percent 23.484

Inside the SRAMs the kit's layout with the grid and fill holds 37 to 47% of Metal1 to Metal5, so the SRAM abstracts are not what keeps these windows short.

Fix
===

``flow/active_fill.py`` now keeps clear of drawn shapes rather than boxes, except for the rows (standard cells and fill cells, by their boxes) and the macros (by their outlines).
Via cells are ignored.
Each tile is an Activ square under a GatPoly square, in three sizes placed largest first (GatPoly 4.9, 2.4 and 1.4 um), which puts Activ at 63% of the space that the largest tiles cover, against 58% before.
Contacts are left out of the clearances, because each lies on Activ or GatPoly, which keep the same 1.1 um, and sizing the pad cells' 5.9 million contacts took 6 min 38 s of the step's first version.

``flow/metal_fill.py`` is a new step between the Activ fill and the kit's fill.
It fills Metal1 to Metal5 in the core with squares 0.42 um apart, on 400 um tiles in parallel, 4.5 um and then 2.5 um on Metal1 to Metal4 and 4.5 um alone on Metal5.
The 2.5 um squares fit between the rails of the rows' fill cells.
Both sizes on Metal5 drew 1,635,290 um2 in the core, which by the sums of drawn and fill areas brings Metal5 to about 59.4% of the die before the kit's fill of the rest, against the 60% maximum of M5.k, so Metal5 takes the large squares alone (1,405,046 um2, 56.17% of the die in the deck).
A first version left Metal5 to the kit's pattern, and three Metal5 windows over the front end stayed below 25% on the chip's layers.
The kit's ``filler.py`` (``-rd no_activ``) then fills Metal1 to TopMetal2 wherever space is left.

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
     - 21 s
     - 69,926 tiles (50,257, 9,393 and 10,276), 1,086,082 um2 of Activ
   * - ``flow/metal_fill.py``
     - 4
     - 3 min 17 s
     - Metal1 734,612 um2, Metal2 693,524 um2, Metal3 663,989 um2, Metal4 1,061,384 um2, Metal5 1,405,046 um2
   * - kit ``filler.py -rd no_activ``
     - 1
     - 4 min 52 s
     -
   * - ``make`` of ``6_4_filled.gds`` from ``6_2_sealed.gds``, ``JOBS=4``
     - 4
     - 7 min 53 s
     - the same counts, and a GDS of the same size (115,441,166 bytes) as the measured one
   * - kit density deck
     - 3
     - 13 min 51 s
     - 6 windows, all over the front end
   * - kit rule tables ``activfiller gatpolyfiller`` on the Activ fill
     - 2
     - 9 min 28 s
     - no marker
   * - kit rule table ``metalnfiller`` on the first version's metal fill
     - 2
     - 3 min 51 s
     - no marker
   * - the same on the final metal fill
     - 1
     - 4 min 12 s
     - no marker
   * - ``scripts/frontend_window_density.py``
     - 1
     - 2 min 36 s
     - PASS

The ``make`` run used copies of R09's sealed GDS and links to its DEF and merged GDS in the build folder, with ``RESULTS`` pointed there.

Results
=======

The kit's density deck on the filled GDS, against R10's run of the same deck on R09's GDS:

.. list-table::
   :header-rows: 1

   * - layer
     - rule
     - R10 (%)
     - R16 (%)
   * - Activ
     - 35 to 55 (AFil.g, AFil.g1)
     - 33.40
     - 44.01
   * - GatPoly
     - at least 15 (GFil.g)
     - 15.91
     - 28.32
   * - Metal1
     - 35 to 60
     - 36.29
     - 47.23
   * - Metal2
     - 35 to 60
     - 35.89
     - 41.72
   * - Metal3
     - 35 to 60
     - 43.60
     - 50.00
   * - Metal4
     - 35 to 60
     - 44.56
     - 54.68
   * - Metal5
     - 35 to 60
     - 44.83
     - 56.17
   * - TopMetal1, TopMetal2
     - 25 to 70
     - 46.11, 38.02
     - 46.11, 38.02
   * - windows below 25%
     - AFil.g2, M1Fil.h to M5Fil.h
     - 24
     - 6
   * - windows above their maximum
     - AFil.g3 (65%), M1Fil.k to M5Fil.k (75%)
     - 0
     - 0

The six windows left all overlap the front end:

.. code-block:: text

   AFil.g2  (400.000,1600.000) - (1200.000,2400.000)  ratio_percent : 24.766
   M2Fil.h  (400.000,1200.000) - (1200.000,2000.000)  ratio_percent : 21.073
   M2Fil.h  (0.000,1600.000) - (800.000,2400.000)     ratio_percent : 24.647
   M2Fil.h  (400.000,1600.000) - (1200.000,2400.000)  ratio_percent : 17.336
   M3Fil.h  (400.000,1600.000) - (1200.000,2400.000)  ratio_percent : 21.694
   M3Fil.h  (400.000,1200.000) - (1200.000,2000.000)  ratio_percent : 21.501

Every window of R10's list, with the share of it that the front end and the SRAMs cover, and the density of the chip's own layers (the front end counts as empty, R16's figures from ``scripts/frontend_window_density.py`` and for the two windows clear of the front end from the same sums in the build folder):

.. list-table::
   :header-rows: 1

   * - rule
     - window's lower left (um)
     - front end (%)
     - SRAMs (%)
     - R10 (%)
     - R16 (%)
   * - AFil.g2
     - 400, 1200
     - 30
     - 19
     - 23.24
     - 28.29
   * - AFil.g2
     - 0, 1600
     - 43
     - 0
     - 23.38
     - 34.09
   * - AFil.g2
     - 400, 1600
     - 51
     - 0
     - 19.08
     - 24.77
   * - AFil.g2
     - 400, 1790
     - 39
     - 0
     - 22.49
     - 32.08
   * - M1Fil.h
     - 400, 1200
     - 30
     - 19
     - 20.11
     - 33.83
   * - M1Fil.h
     - 400, 1600
     - 51
     - 0
     - 19.01
     - 27.15
   * - M2Fil.h
     - 0, 1600
     - 43
     - 0
     - 23.89
     - 24.59
   * - M2Fil.h
     - 400, 1200
     - 30
     - 19
     - 14.18
     - 21.07
   * - M2Fil.h
     - 400, 1600
     - 51
     - 0
     - 12.69
     - 17.31
   * - M2Fil.h
     - 400, 1790
     - 39
     - 0
     - 23.59
     - 26.40
   * - M2Fil.h
     - 800, 1200
     - 8
     - 32
     - 20.89
     - 28.68
   * - M2Fil.h
     - 800, 1600
     - 13
     - 0
     - 19.00
     - 27.09
   * - M2Fil.h
     - 1200, 1200
     - 0
     - 32
     - 23.93
     - 33.56
   * - M2Fil.h
     - 1200, 1600
     - 0
     - 0
     - 23.48
     - 34.28
   * - M3Fil.h
     - 400, 1200
     - 30
     - 19
     - 15.57
     - 21.50
   * - M3Fil.h
     - 400, 1600
     - 51
     - 0
     - 18.09
     - 21.67
   * - M3Fil.h
     - 800, 1200
     - 8
     - 32
     - 22.92
     - 29.96
   * - M3Fil.h
     - 800, 1600
     - 13
     - 0
     - 22.80
     - 29.88
   * - M4Fil.h
     - 400, 1200
     - 30
     - 19
     - 17.22
     - 31.21
   * - M4Fil.h
     - 400, 1600
     - 51
     - 0
     - 20.09
     - 30.46
   * - M4Fil.h
     - 800, 1200
     - 8
     - 32
     - 24.99
     - 43.28
   * - M5Fil.h
     - 400, 1200
     - 30
     - 19
     - 18.82
     - 33.72
   * - M5Fil.h
     - 400, 1600
     - 51
     - 0
     - 21.89
     - 29.31
   * - M5Fil.h
     - 800, 1200
     - 8
     - 32
     - 23.56
     - 42.39

Windows over the front end
==========================

Nine windows overlap the front end, whose GDS is an abstract without layers.
``scripts/frontend_window_density.py`` counts it at 35% (its stated minimum) in each of them and finds every rule met; its own lines for the windows that still miss on the chip's layers alone:

.. code-block:: text

   AFil.g2 window (400, 1600) to (1200, 2400): front end 50.7 % of it, rest 24.77 %, with the front end 42.50 % (front end needs 0.5 %): pass
   M2Fil.h window (0, 1600) to (800, 2400): front end 43.1 % of it, rest 24.59 %, with the front end 39.68 % (front end needs 0.9 %): pass
   M2Fil.h window (400, 1200) to (1200, 2000): front end 29.6 % of it, rest 21.07 %, with the front end 31.43 % (front end needs 13.3 %): pass
   M2Fil.h window (400, 1600) to (1200, 2400): front end 50.7 % of it, rest 17.31 %, with the front end 35.04 % (front end needs 15.2 %): pass
   M3Fil.h window (400, 1200) to (1200, 2000): front end 29.6 % of it, rest 21.50 %, with the front end 31.87 % (front end needs 11.8 %): pass
   M3Fil.h window (400, 1600) to (1200, 2400): front end 50.7 % of it, rest 21.67 %, with the front end 39.40 % (front end needs 6.6 %): pass
   front-end windows: PASS, 9 windows for each of 6 rules

The highest figure that the front end must reach is 15.2% of Metal2, so the stated 35% leaves a margin of about 20 points.

The check was seen to fail twice.
With the front end counted at 15% (``--frontend-density 15``) on the same GDS it failed M2Fil.h at (400, 1600) with 24.91%.
On R09's sealed GDS before any fill it failed 16 windows, the worst M5Fil.h at (800, 1200) with 14.05%.

Not every miss on the chip's layers is shown to be out of the fill's reach.
The Metal2 and Metal3 windows at (400, 1200) and (400, 1600) have a third or a half of their area in the front end, and the rest is at 17 to 22% with the dense fill wherever it fits in the core, so the front end must make up the difference.
For the other two the figures show only what this fill reaches:

- AFil.g2 at (400, 1600) lacks about 1,500 um2 of Activ. After the three tile sizes, 5,664 um2 of the tiles' footprint area is left in that window, in strips too narrow for the smallest tile at the grid that the fill chose, and it was not proven that no other legal pattern could place the missing Activ there.
- M2Fil.h at (0, 1600) lacks 0.35% (24.65% in the deck). The window is mostly pad ring and the core's west strip, outside the core only the kit's pattern fills, and a denser fill of the pad ring was not tried.

Not run
=======

``signoff`` was not run on this GDS, neither its DRC nor its LVS.
Of the kit's decks, only the density deck and the tables ``activfiller``, ``gatpolyfiller`` and ``metalnfiller`` were run, and the last only on the own metal fill, before the kit's fill.
The width and spacing rules of the fill (AFil.a, AFil.a1, AFil.b, AFil.i, GFil.a to GFil.c, GFil.f, GFil.j, and MxFil.a1, MxFil.b and MxFil.d) stand only in the kit's full deck, so they were measured with a short rule file in the build folder, which found no marker on either fill and was seen to fail on a planted layout of overlapping and narrow fill squares.
The parasitic extraction and the timing ignore the fill, and the coupling of the denser metal fill to signal wires was not estimated.
