==========================================
R08: sign-off's decks on the trial layout
==========================================

The R06 database and GDS (placement without scan chains, no GatPoly fill) were given to ``signoff run --only drc``, ``--only lvs`` and ``--only gatesim`` through a scratch copy of the configuration that points at the trial build.
The runs were made to learn what the decks and the gate-level bench find before the configured build reaches them, so none of them is a sign-off figure.

DRC
===

The density deck ran in 24.5 minutes, and the front-end, well and four of the six extra-rule runs found nothing before the run was stopped to free the machine for the configured build.
The density report:

.. code-block:: text

   Activ      Density % = 34.67%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % =  9.23%  [Min = 15.00%]
   Metal1     Density % = 38.93%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 38.31%  [Min = 35.00%,  Max = 60.00%]

Metal2 also missed its 25% in three 800 um windows over the SRAM bank and the east arm (24.7% in the worst).

The cells and SRAMs leave Activ at 27.8% and GatPoly at 9.2% of the die, and the own fill of R06 drew Activ alone.
``flow/active_fill.py`` now draws, in each 5 um tile, a 3.8 um Activ square under a 4.16 um GatPoly square, which encloses it by the 0.18 um of GFil.j and keeps the 0.8 um of GFil.c between tiles.
Over the 39,791 tiles of R06 that would add 8.6% of Activ and 10.3% of GatPoly (36.4% and 19.5% in all).
The kit's metal fill had also covered the SRAMs, whose layouts are abstracts with only their pins drawn, so the fill now keeps off the layers of their LEF obstructions (Metal1 to Metal4) and off the front end altogether.
The windows over the bank may therefore stay short of Metal2 and Metal3, which only the SRAMs' own layouts can settle.

LVS
===

Magic's extraction and the comparison took 24 minutes, and 24 of 26 items passed.
The two misses were the front end: its cell was empty in the trial GDS, so sign-off found it different from its own GDS, and each of its twelve analog nets came out in two pieces, because nothing in the GDS joined the routed stubs to the front end's pins.
The front end is now streamed as an abstract of its pins and outline (``views/write_frontend_gds.py``).

Gate-level bench
================

All eleven runs passed on the synthesized netlist from three random starts and from all ones, and every run failed on the trial's final netlist (frame lock 0000 in each, and every register read as 0).
In the netlist that sign-off wrote from the trial database, the 4,818 scan flops have no connection on SCD and SCE, since the trial's placement predates the chain stitch, so every flop may take a floating scan input in simulation.
That is the likely cause, which was not traced further; the configured build ties SCE to ``scan_en`` and is judged by the full run.

Clock report on a planted fault
===============================

``tests/faults/word_clk_tap_late.tcl`` was run on a copy of the trial's ``6_final.odb``, putting four ``sg13g2_dlygate4sd3_1`` ahead of one word_clk tap, and ``scripts/clock_report.sh`` on that copy failed as it should:

.. code-block:: text

   word_clk slow: 4073 sinks, insertion 4.559 ns, skew 2.457 ns, derated spread 2.797 ns
   clock report slow: FAIL (word_clk insertion 4.559 ns over 2.7 ns, word_clk skew 2.457 ns over 0.6 ns, bus registers spread 0.164 ns over 0.15 ns)

On the unaltered trial database the report already failed on the bus registers' spread alone (0.164 ns).
