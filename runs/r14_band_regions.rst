========================================
R14: line writers held to the SRAM bands
========================================

R10 missed setup by 2.115 ns at the slow corner on link 3's line writer.
Its gates lay on both sides of the lower SRAM row, 67 of its 155 registers in the south edge band (around y = 430 um) and the rest in the lower band (y = 710 um), so its nets ran round the row's Metal2 to Metal4 obstruction.
In R09's placement the writer's registers connect to their read-pointer synchronizer (239 connections), the output arbiter (57) and the frame decoder (29) in the south band, and the synchronizer sits on the path from the arbiter at the south-east corner.
Link 1's writer was split the same way across the top SRAM row.

.. image:: r14_before_placed.png
   :width: 400
   :alt: R09 placement, line writers' registers in magenta, in the bands and beyond the bottom and top SRAM rows

Every trial below ran from the floorplan with the corrected layer RC of R13 (``flow/layer_rc.tcl``), 7 or 8 threads, and is judged by the placed design's worst setup slack at the slow corner with ideal clocks (``3_placed_timing.rpt``), which was +0.359 ns for R07's placement.

.. list-table::
   :header-rows: 1

   * - trial
     - regions
     - outcome
   * - a
     - both bands over their whole width and the west strip beside them, holding the writers, SRAM wrappers and line readers
     - legalization stopped on a repair buffer that could reach no site outside the regions (DPL-0036), then on two registers that ended past the box's off-grid east edge; with the box on the site grid the placed design missed setup by 9.727 ns, because the frame decoders of links 2 and 3 were pushed into the south edge band and the arbiter's shared logic into the east arm
   * - b
     - the writers alone, a single box over each band's west half
     - global placement diverged (GPL-0305): it reported 364,380 um2 of fixed cells in every region and took the box's area less that as the region's room, which came out negative
   * - c
     - the writers alone, each band's west half with the west strip beside its two SRAM rows
     - -7.777 ns inside link 1's writer: the repair buffers on its nets were legalized outside the region, 300 um north of the band (``place10984`` at 980, 1588 um)
   * - d
     - as c, and every legalization adds to a band's group the cells inside its boxes and those whose every neighbour is in the group (``flow/legalize.tcl``)
     - -2.530 ns from link 1's frame decoder in the east arm to its writer at the band's west end
   * - e
     - none
     - +0.424 ns
   * - f
     - as d for the lower band only (links 2 and 3), links 0 and 1 free
     - -2.927 ns at placement; global routing needed 18 extra rounds for overflow at the band's west end, where both writers' address and data buses start, and was stopped there

Trial e was carried on to global routing.
Its repair there started from -3.103 ns on link 3's writer, which the platform's RC had read as about +0.8 ns in R10, and left +0.09 ns, with no overflow after 8 extra rounds and 2,826,885 um of wire (R09: 2,813,140 um).
The regions were dropped, and the detour is left to the repair at global routing with the corrected RC, which R13 shows still reads the detoured bundles about 20% light in capacitance.
The flow keeps only the legalizer's wider reach (``flow/legalize.tcl``) in every stage.

.. image:: r14_trial_f_placed.png
   :width: 400
   :alt: trial f, links 2 and 3's line writers packed solid into the west half of the lower band

Trial f packs both writers into the west half of the lower band, which is what congested global routing there.
The release build (R17) places the writers as R09 did, split across the rows:

.. image:: r17_placed.png
   :width: 400
   :alt: R17 placement without regions, the writers' registers in the bands and beyond the bottom and top SRAM rows as in R09

What was not done: no trial was routed in detail or signed off, and the writers of links 0 and 1 were never given a region of their own east of the channel.
