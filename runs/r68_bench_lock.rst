=========================================
R68: the bench before it is held fixed
=========================================

Revision 3.0's power work must not change the function, so the bench's files (the model, ``tb/`` and the front end's model) are to be held fixed from 7cde086 on.
R68 is the set of runs on that bench with the RTL of revision 3.0: the bench, coverage and four mutant draws, each with ``signoff run signoff/mookaite_chip.toml --only lock,design,bench,...`` and its own folder, and the faults planted by hand to see each new check fail.

What the bench gained
=====================

A port checker (``tb/port_checker.sv``) compares every output that the interface defines in every cycle of every run:

* ``out_data`` and ``out_valid`` at every ``out_clk`` edge; while ``out_valid`` is low, ``out_data`` must hold the last word sent, or 0 after ``rst_n``.
* ``irq`` at every ``word_clk`` edge against the interrupt registers, which it follows from the SPI frames at the pins.
* ``spi_miso`` at every bit while ``spi_cs_n`` is low: 0 outside a read's data bits.
* Each link's back-channel bit and DAC code at every ``word_clk`` edge, against a reference built from the specification's cells and echo rule, which keeps one state for each timing that an SPI access, a frame-sync edge or a link reset allows and drops those that the pins contradict.

The interface now says, for each output, what it holds in every cycle, and names the cycles that it leaves free: ``irq`` for six edges after an SPI write that can change it and while an interrupt cause that no read has shown yet could be set, the cycle in which a bus entry starts, and ``spi_miso`` in a frame that starts less than 20 ns after ``rst_n`` rises.
The DAC codes up to the third edge after a reset must equal the echo rule or be one below it, because the RTL clears the tap-sum pipeline without its rounding half (specification, Echo canceller).

The resets run makes an access in the first cycle after each reset ends, exact to the cycle against the model, and one in the cycle before, which must be refused:

.. list-table::
   :header-rows: 1

   * - reset
     - first-cycle access
   * - ``SOFT_RESET[i]``, each link, in the middle of a line
     - an ``fsync`` rise that reaches the framer in the link's first cycle out of reset, and a ``BC_TX`` write in the cycle after ``SOFT_RESET[i]`` clears
   * - ``SOFT_RESET[4]``, cutting a line on the bus
     - a ready line's tag on ``out_data`` at the seventh ``out_clk`` edge after ``SOFT_RESET[4]`` clears, the bus idle one edge before
   * - ``rst_n``, in the middle of lines
     - an SPI write whose ``spi_cs_n`` falls a quarter cycle after the first ``word_clk`` edge, and an ``fsync`` rise after the third

The specification's handshake table gives each of these edges.
The mutant draws' survivors gained the cases listed in R67, and the ``test_clock`` run a test-mode ``rst_n`` pulse between two ``out_clk`` edges, swept over the eight cycles after a ``BC_TX`` write to each link, after which ``STATUS`` must read 0.

Faults planted by hand
======================

Each fault was made in a scratch copy of the RTL, never committed, and the bench was run on it.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail, first message
   * - bus register loads while ``out_valid`` is low
     - 10 runs: ``out_data 84000280 while out_valid is low, expected the last word sent, 00000000``
   * - ``irq`` one cycle late
     - backchannel, spi and resets: ``irq 0 after edge 61785, expected 1``
   * - ``spi_miso`` shift register not cleared by ``spi_cs_n``
     - resets: ``spi_miso 1 at bit 3 of a write frame, expected 0``
   * - a DAC code held one cycle now and then
     - 11 runs: ``link 0: DAC code 1 at edge 57, expected -1``
   * - a back-channel chip held one cycle
     - backchannel, spi, resets and echo: ``link 3: back-channel bit 1 at edge 911, expected 0``
   * - each link's clear held one cycle longer
     - resets, 8 errors
   * - ``BC_TX`` refused in the cycle after ``SOFT_RESET[i]`` clears, or taken while it still reads 1
     - resets, 15 and 8 errors
   * - a third stage in the output-reset or the reset synchronizer
     - resets, 1 and 3 errors
   * - the arbiter grants as soon as ``SOFT_RESET[4]`` clears
     - resets: ``bus word one cycle early``
   * - the echo canceller's group sums cleared to 64 in place of 0
     - backchannel, spi, resets and alignment: ``link 0: DAC code 1 at edge 112177, expected 0``
   * - link 3's ``byte_write`` without its reset
     - test_clock: ``STATUS reads 0x0080 after rst_n 3 cycles after a BC_TX[3] write, expected 0``

Results
=======

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - R68
   * - runs
     - at most 12
     - 12, all pass
   * - coverage lines / branches
     - 90%
     - 99.4% (879 of 884) / 98.6% (351 of 356)
   * - mutants, default draw
     - 26 of 30, 14 of 20 in control logic
     - 29 of 30, 20 of 20
   * - mutants, ``--seed 2``
     - same
     - 29 of 30, 20 of 20
   * - mutants, ``--seed 3``
     - same
     - 27 of 30, 18 of 20
   * - mutants, ``--seed 4``
     - same
     - 27 of 30, 19 of 20

Coverage and the four draws first ran on 86f18b8, whose bench lacks only the sweep over links 1 to 3 and the shared framer function of 7cde086, and gave 27 of 30 and 18 of 20 for ``--seed 4``.
The ``--seed 4`` draw then ran on 4af83d2, which has the sweep, and its survivor 101 (link 3's ``byte_write`` without its reset) is caught there.
The ``--seed 2``, ``--seed 3`` and ``--seed 4`` draws ran once more on 7cde086's bench itself (``build/signoff/lock_m2`` to ``lock_m4``) and gave the figures of the table, with the same survivors; its default draw is R69's.
The survivors left are those of R67 less 4-101, with the reasons given there.

Not run on this bench: a gate-level run outside ``make signoff``; R69, the clean-clone build of 7cde086, runs the bench on both netlists.
