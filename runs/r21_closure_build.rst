===================================================================
R21: clock leaves, spi_sck test root, repair margins, routed repair
===================================================================

R17 left setup -0.115 ns on one endpoint, capture hold misses on the register file, 13 slew and 28 load misses, 287 clock pins over the slew limit at the typical corner and one antenna net.
This run rebuilt the die from the clock tree on, with the changes below, in a build folder that took R17's results up to detailed placement.
Nothing before the clock tree step changed between 897bd9a (R17) and this run's commits, so those stages are R17's.

Changes, each found on R17's database
=====================================

- **Clock leaves** (``flow/clock_leaves.tcl``, in the tree step). On R17's final database, 172 leaf drivers stood more than 60 um from the registers that they drive, up to 557 um, at the tree builder's branch points: the leaf nets then ran round the SRAMs (one net of five registers: 1,063 ohm and 340 fF), and 287 clock pins had 150 to 361 ps of slew at the typical corner.
  Each such driver is moved onto its registers, with the tree builder's dummy loads.
- **spi_sck test root** (``flow/clock_balance.tcl``). In capture, R17's SPI slave registers were clocked at 1.46 ns (slow) and the register file's at 3.04 to 3.10 ns; delay cells on the test input of the ``spi_sck`` clock mux, counted until they cover the two trees' difference, close that (3 cells, 2.02 ns at the slow corner on the placement estimate).
  On R17's tree with the placement estimate, 2 cells left -0.091, -0.126 and -0.160 ns (slow, typical, fast) and 3 cells gave +0.152, +0.128 and +0.072 ns as the worst capture hold; shift hold did not change.
- **Repair margins** at the global route: 20% of the slew limit and 30% of the load limit (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``), then 0.3 ns of setup (``GRT_SETUP_SLACK_MARGIN``).
- **Antenna rounds** with diodes only, and the routed repair stage (``make eco``) with its antenna fallback; see R20.

Builds
======

R21a took the leaf moves to the registers' mean position, the spi_sck offset and the slew and load margins, through the detailed route:

.. code-block:: text

   [INFO FLW-0967] 176 clock leaf drivers moved onto their registers, the farthest from 557 um
   [INFO FLW-0966] spi test root: trees 0.452 ns (spi_sck) and 2.165 ns (register file), 3 sg13g2_dlygate4sd3_1 give 2.017 ns
   [INFO RSZ-0034] Found 110 slew violations.          (global route, with the margins; R17: 81)
   [INFO RSZ-0036] Found 153 capacitance violations.   (R17: 34)
   [INFO RSZ-0038] Inserted 239 buffers in 219 nets.   (R17: 110 in 108)
   eco before slow: setup -0.228 ns (tns -0.610 ns, 6 endpoints), hold 0.109 ns
   eco before: 36 slew, 37 capacitance violations      (36 of each are pad pins at the board load)

Its global route had estimated the worst path (link 1's ``write_pointer[0]`` to ``write_pointer[6]``) at +0.046 ns; the extraction gave -0.228 ns, through a ``sg13g2_nand2_1`` that drives 0.204 pF with a 1.9 ns slew.
On its extraction, the capture timing check passed at the three corners, and one clock pin was still over the slew limit at the typical corner (159 ps, a leaf of four registers with three of them 340 um from the fourth).
The routed repair stage then still held ``repair_design`` and was stopped, after R20 showed what it did.

R21b added the setup margin, the leaf moves to the centre of the registers' box, and the routed repair stage in its final form (sizing only, no hold list yet), from the clock tree on (8 threads):

.. code-block:: text

   [INFO RSZ-0094] Found 92 endpoints with setup violations.        (global route, 0.3 ns margin)
       final |       0 |       9 |        0 |      0 |     1 |    +0.0% |    0.415 | ...
   eco before slow: setup 0.519 ns (tns 0.000 ns, 0 endpoints), hold 0.115 ns (tns 0.000 ns, 0 endpoints)
   eco: 0 cells new or resized, 0 nets to route again

Sign-off on R21b
================

``signoff run signoff/mookaite_chip.toml -j 6`` on R21b's sealed GDS and final database (2,242 s), with the pending list of R19:

.. code-block:: text

   SIGNOFF FAIL mookaite_chip (not signed off): 24 passed; failed: antenna, electrical, record;
         open: routing, drc, parasitics, slack, clocks; not applicable: frozen, levels

- **antenna, electrical**: nothing fails; they failed only on their pending rows, which had to go.
- **slack**: setup passes in every mode and corner, +0.519 ns at the slow corner in func; capture hold passes outside one path; hold misses at the fast corner on one scan input, ``reader[2].u_line_reader.data_low[21]`` to ``data_low[22]/SCD``, -0.030 ns in func, shift and capture alike.
- **clocks**: 2 of 4,823 clock pins over 150 ps at the typical corner, 208.6 ps, on two frame-decoder registers of link 1 that share a leaf with three line-writer registers on the other side of an SRAM row; the legalizer had put the buffer on the writer's side.
- **record**: the figures differ from R17's record (setup +0.519 against -0.115, hold, wire length 2.011 m against 2.120 m, excepted endpoints).
- LVS clean; DRC only the six density windows over the front end; IR drop 1.32%; power 242.1 mW.

The two misses led to the leaf split (R22) and the hold list of the routed repair stage.
