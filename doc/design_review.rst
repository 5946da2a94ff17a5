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
