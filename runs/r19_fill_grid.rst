==========================================
R19: sign-off DRC of the fixed-origin fill
==========================================

R17's sign-off found 12,880 Activ and 12,880 GatPoly fill tiles off the 5 nm drawing grid (``activ_filler_Offgrid``, ``gatpoly_filler_Offgrid``), placed by ``flow/active_fill.py`` from the fill's free origin.
Commit 49cae4d places the tiles from a fixed origin, which a count by script had shown to put every tile on the grid.
This run takes sign-off's DRC to the same layout.

What ran
========

On R17's sealed GDS (``6_2_sealed.gds`` of the release build), the three fill steps of the committed flow ran again (own Activ and GatPoly fill, own metal fill with four threads, the kit's ``filler.py -rd no_activ``).
The result took the place of ``6_final.gds`` in a build folder that otherwise links R17's results, and sign-off's DRC alone ran on it from a clone of 059c76f:

.. code-block:: text

   signoff run signoff/mookaite_chip.toml --only drc --out build/signoff/drc

Result (1,497 s)
================

.. code-block:: text

   FAIL  drc          3 of 8 items passed, 1497 s
         fail pending/rule/activ_filler_Offgrid: nothing fails under the pending row mookaite_chip:drc:rule/activ_filler_Offgrid: remove the row
         fail pending/rule/gatpoly_filler_Offgrid: nothing fails under the pending row mookaite_chip:drc:rule/gatpoly_filler_Offgrid: remove the row
         fail rule/AFil.g2: 1 of '5.6. AFil.g2: ...' at (800.00, 2000.00) in mookaite_chip [open: tool: ...]
         fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: ...' at (800.00, 1600.00), (400.00, 2000.00), (800.00, 2000.00) [open: tool: ...]
         fail rule/M3Fil.h: 2 of '5.18. M3Fil.h: ...' at (800.00, 1600.00), (800.00, 2000.00) [open: tool: ...]
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

No fill tile is off the grid, and the two rows have been removed from ``signoff/pending``.
The six density windows over the front end are the same as in R17 and stay open as rows of the command's fault, each with its stand-in.
The GDS of R17 with the new fill was not run through LVS or the other checks; the next full build carries the fix through all of them.
