===========================
R03: first placement
===========================

The flow ran from an empty build folder through detailed placement with 11 echo taps, eight threads and seed 4242, on a clean checkout of commit 675ed4c (``make place``, 8 min 17 s).
The outline came from the synthesized cell area as the specification's Floorplan section derives it.

.. code-block:: text

   standard cells                   30528
   cell area A (um2)                471123
   SRAM area (um2)                  1205201
   side at 52% over the L (um)      1906.1
   side for the pad ring (um)       1905.0
   side for the SRAM bank (um)      1894.2
   core area                        340.320 340.200 2246.880 2249.100
   die area                         0 0 2590.000 2590.000
   utilization over the L           0.519
   slow corner: worst setup slack 0.537 ns, tns 0.000 ns

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed instances in the core
     - 35,294, with 4,818 scan flops and 4 clock gates
   * - placed utilization over the L
     - 55.2% (59% of the core with the SRAMs)
   * - worst setup slack, slow, ``func``, ideal clocks
     - +0.537 ns, TNS 0

The worst path runs from a link's ``ECHO_CTRL`` step bits in the register file, near the north pads, to that link's echo-canceller weights, which is a register that software sets while adaptation is off.
The next are the bus outputs, where the 5 pF board load gives each pad 3.78 ns, and the forwarded clock's offset is not built yet.
The front end's sample path is timed from the macro's clock pin through its 3.5 ns arc (3.675 ns with the 5% late derate):

.. code-block:: text

   Startpoint: u_frontend (rising edge-triggered flip-flop clocked by word_clk)
   Endpoint: u_core.u_link0.u_cdr.sample_word[5]$_DFF_PN0_
        1    0.003    0.000    0.000    0.000 ^ u_frontend/word_clk (coax_frontend)
        1    0.002    0.032    3.675    3.675 ^ u_frontend/sample0[5] (coax_frontend)
        1    0.003    0.081    0.137    3.812 ^ _38728_/Y (sg13g2_nor2b_1)
                                        4.280   slack (MET)

The floorplan check passed on this database and failed with 8 problems on a copy with an SRAM turned and moved into the notch band, a cell in the keep-out band, two pads swapped and the top routing layer raised.
The after-placement gate failed on each of four planted faults (a constraint on a missing pin, an unconstrained ``spi_miso``, an overlapping SRAM, ``VDDARRAY!`` on no net).

The picture below (``make picture``, drawn by ``scripts/placement_picture.py``) shows the front end in the north-west corner, its keep-out band, the SRAM bank with its pin edges in yellow, and the CDR cells in orange beside the front end's east and south edges.

.. image:: r03_placed.png

Not checked in this run: clock trees, routing, hold, IR drop and scan chains, which are not built yet.
