=====================
Design review results
=====================

The plan was reviewed against the requirements before design work, by working concrete cases through it.
Each row below is a fault that was shown with a failing case, the fix that the specification now carries, and the test or run that covers it.
Rows D1 to D3 come from a second reading of the plan; each held for the plan, and each is now a directed testbench case that passes on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Analog pads joined at ``padres`` put the 587 ohm secondary-protection resistor in series with the front end's supplies (about 147 ohm for four pads in parallel) and with each coax input, which drops the supply and loads the line near its Nyquist frequency.
     - serious
     - Coax inputs and analog supplies join the front end at the pad cell's ``pad`` pin stub on its core-side edge, and ``padres`` stays open.
     - floorplan check (nets on ``pad``, none on ``padres``), LVS
   * - R2
     - A reset synchronizer clocked by ``spi_sck`` holds the SPI logic through the first two clock edges of the first frame after reset, and the two-bit slip then persists because ``spi_cs_n`` high is never seen. An aborted frame slips the same way.
     - serious
     - ``spi_cs_n`` high and the ``word_clk`` reset clear the SPI frame state asynchronously, the clear is released at the falling edge of ``spi_cs_n`` and timed as a recovery check, and the request and acknowledge toggles stay outside the clear.
     - testbench runs ``spi`` and ``resets``, sign-off crossings and recovery checks
   * - R3
     - A software reset of one end of a line buffer leaves the other pointer in place, so the writer computes a fill larger than the ring and the arbiter's synchronized Gray pointer jumps several bits and sends stale words under new tags.
     - serious
     - A link's or the output path's software reset empties each affected ring from both ends under a two-way handshake, with both pointers zeroed while both ends are held.
     - testbench run ``resets``
   * - R4
     - With separate 20 um halos on every SRAM row the bank is 1,239 um tall, which needs a core side of 1,999 um to stay below the notch, far above what 52% utilization gives.
     - serious
     - Halos lie inside the logic bands and are shared between back-to-back rows (bank about 1,120 um tall), and the outline is fixed from the first synthesis and both floors.
     - floorplan check on the first placement
   * - R5
     - An output offset that centres the bus lag at the slow corner gives 0.76 to 0.92 ns of lag at the fast corner, under the 1.0 ns minimum, because pad delays at the board load differ between corners and edges.
     - serious
     - The board load is stated (5 pF) and set in the constraints, and the forwarded clock's offset is derived from both corners' pad tables at that load.
     - sign-off output budgets at both corners, bus lag script
   * - R6
     - A tree with 0.5 ns of nominal skew spreads by about 0.7 ns once 5% derates are applied, over the 0.6 ns limit if skew is read that way.
     - minor
     - Insertion and skew are defined on nominal arrivals at the slow corner with extracted parasitics, with a 0.4 ns nominal skew budget, and the derated spread is reported as well.
     - word-clock insertion and skew script
   * - D1
     - The DC-balance flag lies outside the code word, and the complement of a code word is a code word, so a single error on the flag alone inverts a good word that the decoder then delivers with a zero syndrome, breaking line and frame valid without counting an error.
     - serious
     - Code bits ``c[0]`` and ``c[1]`` are never inverted, so a wrong flag always leaves a double-error syndrome and the word is flagged as uncorrectable.
     - testbench run ``bit_errors``, decoder unit test
   * - D2
     - A frame-end flag in the tag ahead of each line is not known when the line ends, because frame valid can fall later, and holding each line until it is known fills the rings of four aligned cameras before the arbiter reaches the last two.
     - serious
     - Frame end is a separate ring entry and tag word, written when frame valid falls, so each line is committed as soon as its last pixel is written.
     - testbench runs ``frame_end`` and ``alignment``
   * - D3
     - A ``word_clk`` reset that ends in the middle of an SPI frame releases the SPI clear at an arbitrary point, so the rest of that frame is decoded from a bit counter at zero and can become a write.
     - serious
     - After a ``word_clk`` reset the SPI clear is held until the synchronized ``spi_cs_n`` has been seen high, so only a new frame can start.
     - testbench run ``spi``

ECO review of release 1.2
=========================

The plan for release 1.2's functional ECO, which adds the back-channel done interrupt and the revision register to release 1.1's routed database, was read once against the requirements, the register file, the back-channel framer, the flow's finishing stages and the sign-off command's ECO rules.
Each row below is a fault shown with a failing case, and the plan was corrected for each.
The testbench runs named below were run on the patched RTL and pass.
The checks that need the ECO database were run in R39, on the ECO built from a copy of release 1.1's build, and pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The first plan put the done enables in ``IRQ_ENABLE`` bits 15 to 12. Release 1.1 reads no write-data bit above 11, so its synthesis removed the SPI slave's ``request_data[15:12]`` flops, and the ECO would need four new ``spi_sck`` flops or would sample the SPI shift register from the word clock without a synchronizer.
     - serious
     - The done bits and their enables are new registers at 0x06 and 0x07, bits 3 to 0, whose write data exists.
     - testbench run ``test=spi,done=registers``; ``equiv`` and ``crossings`` on the ECO netlist (R39, pass; no new ``spi_sck`` flop)
   * - E2
     - The new read values change ``read_data``, so old decode gates die and are swept. The frozen check counts every start cell missing from the final layout as removed, and an ``except`` name that matches nothing fails as well.
     - serious
     - The ``except`` list is written after the edit, from the cells actually swept or added, each with its reason.
     - the ECO configuration's ``frozen`` check with its except list from the edit's log (R39, pass; without the list it failed on exactly the 515 swept cells and 12 new registers)
   * - E3
     - An edit on release 1.1's ``6_final.odb`` followed by the frozen finishing stages runs the coax conversion a second time, which stops because the wires are converted already, and no ECO database is written.
     - serious
     - The edit is made on ``5_route.odb``, which the finishing stages read, and ``6_final.odb`` is the frozen start.
     - the ECO build's log, where the final report converts the four coax nets, and its sign-off run (R39)
   * - E4
     - A new pin makes the detailed router rip up a passing long net, whose new Metal2 run can break an antenna ratio again (R20 saw 322.8 against 200). Antenna rounds limited to the ECO's nets skip it, and the same holds for hold at the fast corner (+0.051 ns in release 1.1) and for the word clock (2.358 ns and 0.336 ns against 2.4 ns and 0.4 ns).
     - serious
     - Antenna, setup and hold are checked and repaired on every net whose wiring differs from the start, the clock report runs on the ECO's extraction, and a word-clock pad that the repair changes goes under ``except`` with its reason.
     - the edit's antenna rounds over every net, the repair stage's timing of every endpoint, the ECO configuration's ``antenna`` and ``slack`` checks and the clock report on the ECO database (R39, pass; hold +0.051 ns at the fast corner, word clock 2.357 ns and 0.336 ns; no word-clock pad changed)
   * - E5
     - The word clock's leaf input nets already carry eight loads, and twelve new flops need more than one leaf.
     - minor
     - New flops join leaves that have room, or as many new leaves as needed on parents that have room.
     - the fanout limits of the ECO configuration's ``electrical`` check (R39, pass; every new register found a leaf with room, so no leaf was added)
   * - E6
     - A driver that writes ``BC_TX[i]`` and then clears the link's done bit loses the new done, because the frame (0.38 us) ends before the clearing write (at least 2.4 us) lands.
     - minor
     - The interface states that the done bit is cleared before ``BC_TX[i]`` is written.
     - testbench run ``test=backchannel,done=frames``, in both orders
   * - E7
     - A release 1.1 driver that writes 0xFFFF to ``IRQ_ENABLE`` would enable done bits at 15 to 12 that its handler never clears, and ``irq`` would stay high.
     - minor
     - As for E1, the new bits live at new addresses, and ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their release 1.1 bits.
     - testbench run ``test=spi,done=registers``, where a control byte is sent with 0xFFFF in ``IRQ_ENABLE`` and ``irq`` stays low

Review of revision 2.0
======================

The plan for revision 2.0, which takes release 1.2's function into the RTL and adds spare-cell islands and a revision register set by metal, was read against the requirements, release 1.0's and release 1.2's placement, the flow's floorplan and placement steps, the scan stitch, the floorplan check and the sign-off command's ECO rules.
Each row below is a fault shown with a failing case, and the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - No placement region holds a CDR, so islands placed before global placement have no cluster to avoid, and a 200 um grid puts fixed islands inside a CDR loop whose tightest stage had 2.683 ns. If islands avoid the clusters, a cell beside the band is about 260 um from any island, and a 150 um rule fails on every build.
     - serious
     - The spare stage runs after global placement, takes each link's CDR register groups as boxes, keeps islands out of them and holds only cells outside the boxes to 150 um; cells inside a box get a bound from the box's size.
     - the floorplan check's distance and exclusion tests, seen to fail with an island moved into a CDR box (``tests/faults/spare_island_in_cdr.tcl``); placed and routed timing of the CDR loops (R49)
   * - S2
     - A stitch that takes every ``sg13g2_sdf*`` cell chains the spare flops and stops at a spare's open output; stitched earlier, the floorplan check finds about 110 scan flops with SCD from no flop and SCE off ``scan_en``, and CI fails.
     - serious
     - Spares are created after the stitch; the floorplan check names the spare flops, leaves them out of the chain proofs and proves their clock, scan enable and reset tied low.
     - the floorplan check in CI and the scan shift simulation (R49), the check seen to fail with a spare flop put on a chain (``tests/faults/spare_flop_on_chain.tcl``)
   * - S3
     - For ``REVISION`` bit 0 the tie-low is used and the tie-high unloaded. The floorplan step deletes the tie-high (``eliminate_dead_logic``) and replaces the tie-low with a renamed copy at its load (``repair_tie_fanout``), so the die ships 16 single ties and a metal-only change of the revision has no cell to take.
     - serious
     - The 32 wrapper cells and their nets are dont_touch before the floorplan step, and each pair is fixed beside its read-multiplexer input.
     - the floorplan check's count of 16 complete adjacent pairs, seen to fail with one tie of a pair removed (``tests/faults/revision_tie_removed.tcl``); the metal-only trial that moves bit 0 (R52)
   * - S4
     - Release 1.2's ECO needed 14 antenna diodes, and the router also rewires untouched long nets. A metal-only change can add no cell, and an island mix without diodes or strong buffers either fails the antenna check, which has no waiver on IHP, or stops being metal-only.
     - serious
     - Each island holds four antenna diodes, two strong buffers and two hold delay cells; the metal-only scripts hold every untouched net's wiring; the trial also drives a net of at least 300 um through a spare strong buffer.
     - the metal-only trial's antenna and frozen checks and its wiring comparison (R52), and its GDS equal to revision 2.0's on every layer below Metal1 and above Metal5, a check seen to fail on an added Activ rectangle (R55)
   * - S5
     - The minimum mix with ``sg13g2_sdfrbpq_1`` and eight tie cells is 406 um2 an island, and about 55 islands give 3.3% of release 1.2's 667,117 um2 of placed cells, not the 2% that the plan first gave; a check built on 2% fails, or the mix is cut quietly.
     - serious
     - The specification derives the island count and area from the final mix against that one base and reports the starting utilization with and without the islands.
     - the floorplan check's island count and area against the specification's figures (R49)

Review of release 2.1
=====================

The plan for release 2.1, which adds ``BC_CONTROL`` as the first metal-only change of revision 2.0, was read against the requirements, revision 2.0's final database, its scan chains and checks, the metal-only scripts and the sign-off command's ``equiv``, ``[frozen]`` and ``base_layers`` rules.
Each row below is a fault shown with a failing case, and the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The scan shift check counts as chain flops every scan flop not named ``spare_*``, and the floorplan check's chain proof fails on a chain flop fed from a spare flop. The ``AUTO_CLEAR`` flop keeps its island name, so with chains of 1208, 1208, 1208 and 1207 both checks fail release 2.1 (4,831 chained against 4,830 counted).
     - serious
     - Both checks read the change's list of used spares: a used spare flop counts as a chain flop and must lie on a chain exactly once, and an unused spare flop on a chain still fails.
     - both checks on the release 2.1 database (R59: 4,831 chain flops), the existing planted fault of a spare flop on a chain, and a new one that splices an unused spare flop into a chain of the release 2.1 database (``metal_unused_spare_flop_on_chain`` and ``metal_unused_spare_flop_shifts``, R59's ``faults``)
   * - M2
     - The metal build copied the start's synthesized netlist, and the design file listed ``rtl/``. With ``AUTO_CLEAR`` set and an accepted write to ``BC_TX[0]``, the edited netlist's next state of ``bc_done[0]`` is 0 and revision 2.0's is ``bc_done | set``, so ``equiv`` fails, and the netlist reset check never sees the new flop.
     - serious
     - The patched copy is synthesized with revision 2.0's settings (``make metal-synth``), its netlist and synthesized database are the change's own, and the metal configuration's design file lists the patched sources and bench.
     - ``equiv``, ``rtl``, ``gatesim`` and the netlist reset check on release 2.1 (R59), and the planted change without link 3's clear gate, on which ``equiv`` fails (R58)
   * - M3
     - The edit's timing read only the functional constraints, where every new path from the SPI request registers is a crossing with hold false. In capture mode both ends are on ``scan_clk`` and hold is timed; such paths measured -0.486 ns at the fast corner in release 1.0 (R15), and the word-clock leaves spread by 0.237 ns at the fast corner (R49).
     - serious
     - Every round times the paths through the change at both corners under the ``func``, ``shift`` and ``capture`` constraints, and a hold miss in any of them takes a spare delay cell in the next round; the flop's leaf is chosen by its clock arrival against the register file's flops.
     - the edit's log with one line per mode and corner (R57, R59), and sign-off's timing and the capture-mode hold check on release 2.1 (R59)
   * - M4
     - The new next state of ``bc_done[i]`` is the old next state and not (``AUTO_CLEAR`` and accepted), a three-input function that no island cell gives from the existing nets, and four links need four AND2 against two in an island.
     - minor
     - Two cells a link (NAND2 and AND2), and the mapping is counted by cell type over at least three islands.
     - the dry run of the change file, which logs each spare taken and its distance from its loads (R57: 6 AND2 from 4 islands, 23 spares in 5 islands)
   * - M5
     - A write dropped because the link is busy can never meet a done, since a done needs busy low; the meeting occurs only for a write dropped while ``SOFT_RESET`` holds the link before ``link_clear`` rises, as the framer ends its frame.
     - minor
     - The interface names that case: the byte is dropped and the bit is set.
     - the testbench case "dropped by a waiting link reset" in run ``test=backchannel,done=frames,control=frames`` (R59's ``bench`` and ``gatesim``): a link software reset waits behind an output-path reset, and a ``BC_TX`` write with ``AUTO_CLEAR`` set lands in the cycle in which the frame ends, so the byte is dropped and the bit is set; the unit bench checks the same meeting to the cycle

Review of revision 3.0
======================

The plan for revision 3.0, which sizes the clock trees' leaves to their load and gates the registers that seldom load, was read against R65's power picture, R69's tree and routed database, the sign-off command's derates and the project's clock report.
Each row below is a fault shown with a failing case, and the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A tree accepted at the tree stage at 2.4 ns of insertion and 0.4 ns of skew, with 0.1 ns a tap of estimate error, reaches a derated spread of about 0.62 ns once routed, and two taps off in opposite directions turn 0.35 ns of skew into 0.55 ns.
     - serious
     - The routed targets add a derated spread of at most 0.6 ns; the tree stage accepts at most 2.3 ns and 0.3 ns, and the tree-stage estimate must lie within 0.05 ns of the routed figure at every tap.
     - the clock report's tree mode and routed mode with the per-tap comparison (R72 on R69, and the release build), its comparison of every trunk buffer's, tap's and tap pad's cell with the tree stage's, and the planted far tap sized after routing (``word_clk_far_tap_sized``, seen to fail on R78's database through the cell comparison)
   * - P2
     - A gate hangs on a trunk node and is padded like a tap, about 20 uW a gate with its padding, so 72 gates of 8 flops would cost about 1.5 mW against the plan's margin of 1.24 mW.
     - serious
     - The specification's table gives each gate's saving net of its cell and padding, registers with one load condition share a gate, and no gate drives fewer than 16 flops.
     - the specification's table (Clocking, Clock gating), the tree-stage comparison with ``report_power`` (R73), and the release's power record
   * - P3
     - The picture's load share counted value changes, but a gate must open on the load condition: the line readers' data registers change at 4 to 6% of the edges and load at every edge.
     - serious
     - Shares come from the cycles in which the RTL load condition is true (``make load-shares``), and registers that load every cycle by design and synchronizers are not gated.
     - ``make load-shares`` and its planted strobe clock (``tests/faults/load_shares_strobe_clock.patch``), and the specification's table
   * - P4
     - The proof read the kit's clock gate as a black box, so a gated register without its own enable stayed unproven, and a counter gate without its saturation term wraps at the 65,536th event, which the locked bench never reaches.
     - serious
     - ``make revision-equiv`` reads a behavioural clock gate, compares sequentially after ``clk2fflogic`` with induction, and lists each register left unproven with its unit bench; the unit benches run in CI.
     - ``make revision-equiv`` on ``rtl/`` (20,344 key points, 0 unproven) and on ``tests/faults/counter_gate_without_saturation.patch``, which fails on all 16 counters; the register file's unit bench fails the same fault at its saturation case
   * - P5
     - The plan kept the bus-register spread within 0.2 ns, where the specification and the clock report hold 0.15 ns.
     - minor
     - The target is the specification's 0.15 ns.
     - the clock report on the release build

Functional repairs of revision 3.0
==================================

The faults below were shown on revision 3.0's RTL and hand-off, each with the input given, and the specification, the reference model and the design were corrected for each in one layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A camera that repeats one blanking word passes the clock check at a wrong alignment: with both pixels 0x593 on link 3 the link locks wrongly during blanking, counts an error about every other word, loses lock when the frames begin and puts entries on the bus that the camera never sent. A check of the code word as well leaves some such words locking wrongly, because a rotation of their frame is a code word too.
     - serious
     - In hunt a frame must also pass the code check, and only a frame whose data bits changed counts toward lock, which leaves at most one counted frame at any wrong alignment of a repeated word.
     - the blanking case of run ``test=frame_lock``, and the gearbox unit bench's sweep of every blanking word at three bit phases and three starting disparities
   * - F2
     - With ``out_clk`` stopped, 300 frames without lines leave 300 frame-end entries waiting, which the 8-bit entry counts see as 44, so 256 entries are lost and the ring stays 256 entries behind until a reset.
     - serious
     - The committed and consumed counts are 11 bits, which tells apart every number of entries that the ring's 1,024 words can hold.
     - the waiting frame-end case of run ``test=round_robin``, and the line writer's and line buffer's unit benches (1,024 entries, and the 1,025th dropped)
   * - F3
     - A line dropped by an overflow after an uncorrectable pixel word leaves the frame-end entry's error flag clear (0xA0002000 where 0xA2002000 is due).
     - minor
     - A dropped line passes its error flag so far to the frame's.
     - the dropped-line case of run ``test=frame_end``, and the line writer's unit bench
   * - F4
     - The 4,097th line of a frame carries frame start, because the first line was taken from a 12-bit line count of 1.
     - minor
     - Frame start comes from a state that the frame's first opened line clears.
     - the 4,098-line frame of run ``test=frame_end``, and the line writer's unit bench
   * - F5
     - The handed-over constraints propagate the clocks only when a flow variable is set, so a timer that reads the handed-over netlist, SPEF and constraints times every clock ideal, and the read-back check passed them.
     - serious
     - The hand-off writes each mode's constraints for the routed design with every clock propagated, and the read-back check fails on an ideal clock.
     - the hand-off's read-back of each mode's constraints, and the planted faults ``sdc_clock_ideal`` and ``sdc_switch_unresolved``

Functional repair of revision 4.0
=================================

The fault below was shown on revision 3.0's RTL with the input given, and the specification, the reference model and the design were corrected for it in one layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - F6
     - A camera whose blanking alternates between two words locks a link at a wrong alignment: with 0x0135570 and 0x0732721 from the release of ``rst_n``, link 0 locks at frame bit 22, puts 368 line entries and 368 frame-end entries on the bus during blanking and loses lock when the frames begin. The two frames that a window at that offset straddles form code words again, and their data change every frame, so every frame counts. About 1 random pair of blanking words in 5,340 and 1 triple in 2.7 million does the same (R98).
     - serious
     - A passing frame counts toward lock only when the 8-bit signature of its data differs from those of each of the last three passing frames, so a repeated sequence of one, two or three words leaves at most three counted frames at any alignment. Four or more words, and blanking counters, are left with the chances that the specification's Frame gearbox section gives.
     - the repeated-blanking case of run ``test=frame_lock`` (two words on links 0 to 2 and three on link 3, each reaching its wrong offset first), and the gearbox unit bench's sweeps of 32 two-word and 6 three-word sequences and its directed case of six words in which a word returns after three others
