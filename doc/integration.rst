=================
Integration notes
=================

``mookaite_chip`` is a complete die with its pad ring, so it is integrated on a board and in a package rather than in a larger chip.
The package is the 84-lead QFN of the single-link part, with one pad per lead.

Board
=====

Every output is specified at a board load of 5 pF.
The output bus is captured on the rising edge of ``out_fwd_clk``, which leads the bus by 1.0 to 5.5 ns at the pins at every corner, so the receiver needs no clock delay of its own.
``out_clk`` (100 MHz) and ``spi_sck`` (10 MHz) may come from any source; they are asynchronous to each other and to the 57.5 MHz ``ref_clk`` that the front end doubles into the word clock.
``fsync`` inputs are asynchronous and are synchronized on the chip.
``test_mode`` and ``scan_en`` must be tied low in operation.

The front end's analog supplies (``avdd`` and ``avss``) and the coax inputs reach the front end through the analog pads' ``pad`` pins, without the pads' secondary protection resistor, so the board must provide the analog supply's decoupling and the coax termination.

Bring-up
========

After ``rst_n`` rises, ``CHIP_ID`` reads 0x4D44 and every link starts to recover its camera's clock without software.
A link is ready when its bit in ``STATUS`` shows frame lock.
Software normally enables the interrupts it needs in ``IRQ_ENABLE`` and then only reads counters and clears ``IRQ_STATUS``.
The echo cancellers adapt from reset with the default step, and ``ECHO_CTRL`` can stop or freeze them.

Test
====

In ``shift`` mode (``test_mode`` high) every domain is clocked from ``out_clk`` at up to 25 MHz, ``rst_n`` resets every register directly, and four scan chains run from ``fsync[i]`` to ``out_data[i]`` while ``scan_en`` is high.
Only ``rst_n`` resets the SPI frame registers in this mode, and the tester holds ``spi_cs_n`` low.
A pattern needs as many shift cycles as the longest chain (1,205 flops in the present netlist).

Hand-off views
==============

The hand-off is the GDS with seal ring and fill, the front end's LEF, abstract GDS, Liberty (slow, typical and fast) and behavioural model, the bonded pad list, the chip's LEF, Liberty, netlist, SPEF and constraints, and the sign-off reports.
``make handoff`` writes them into ``build/handoff/`` with a manifest of sizes and SHA-256 sums, and fails if any is missing or empty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mookaite_chip.gds``
     - the sealed and filled GDS
   * - ``mookaite_chip.lef``
     - the die's abstract, with the bond pads as pins
   * - ``mookaite_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, each written with only its corner loaded, from the ``func`` constraints with propagated clocks and without the board's driving cells
   * - ``mookaite_chip.v``
     - the final netlist
   * - ``mookaite_chip_typ.spef``
     - the flow's extraction, which serves every corner
   * - ``mookaite_chip_func.sdc``, ``mookaite_chip_shift.sdc``
     - the constraints of both modes
   * - ``pad_list.csv``
     - each pad with its side, order, bond pad centre and package lead
   * - ``coax_frontend.*``
     - the front end's LEF, abstract GDS, Liberty and model

The timing models carry no OCV derate, and the falling edge of ``out_fwd_clk`` has no meaningful arc; only its rising edge relates the bus.
