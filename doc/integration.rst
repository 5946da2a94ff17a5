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

Supplies and power-up
=====================

The die has three supplies: the core supply (``VDD``, ``VSS``), the I/O supply of the pad ring (``IOVDD``, ``IOVSS``) and the front end's analog supplies (``avdd``, ``avss``), which reach the front end only.
Their pads are listed under Pads.

.. list-table:: Supplies, with the workload at the typical corner (R10)
   :header-rows: 1

   * - supply
     - voltage at the slow, typical and fast corners
     - power and current
   * - ``VDD``, ``VSS``
     - 1.08, 1.20 and 1.32 V
     - 120 mW in the drop analysis, about 100 mA, of which the front end 24.2 mW (about 20 mA)
   * - ``IOVDD``, ``IOVSS``
     - 3.0, 3.3 and 3.6 V
     - within the pad cells' 122.9 mW, which the power report does not split by supply
   * - ``avdd``, ``avss``
     - set by the front end
     - not specified, and each net is wired for 20 mA

Sign-off's power analysis of the bench's workload run gives 242.8 mW, of which the pad cells take 122.9 mW and the macros (the front end and the SRAMs) 48.5 mW.
Its drop analysis loads the rest, 120 mW, onto ``VDD`` and ``VSS``.
Note that 98.0 mW of the pad cells' figure is switching power that the analysis puts on the twelve analog pads (8.17 mW each), whose nets carry the front end's supplies and the coax rather than logic, so the total overstates the die's draw.
The 34 bus output pads take 24.9 mW at 5 pF.

.. list-table:: Static drop at the typical corner (R10)
   :header-rows: 1

   * - rail
     - worst on the rail (sign-off)
     - at the front end's straps
     - limit
   * - ``VDD``
     - 1.33% (15.9 mV)
     - 1.46%
     - 3%
   * - ``VSS``
     - 1.25% (15.1 mV)
     - 1.44%
     - 3%

The drop at the front end's straps adds the drop along its TopMetal1 straps to the drop that sign-off finds at their centres.
The die's drop and the front end's own drop add, so the front end's internal grid has the rest of the 3%, which is 1.54% on ``VDD`` and 1.56% on ``VSS`` at these figures.

The logic has no power-on reset, so ``rst_n`` must be held low until ``VDD`` is stable.
It resets every register asynchronously and needs no clock while it is low.

Reset and clocks
================

When ``rst_n`` rises, the ``word_clk`` and ``out_clk`` domains each leave reset at the third rising edge of their own clock, through their own reset synchronizers.
A domain whose clock has not yet started stays in reset until it does.
The SPI frame logic stays cleared until ``spi_cs_n`` has been seen high after the reset, and the interface document's SPI section states which first frame is accepted.
What each software reset does is given in the specification's Resets section.

.. list-table:: Clocks from the board
   :header-rows: 1

   * - pin
     - frequency
     - use
   * - ``ref_clk``
     - 57.5 MHz
     - the front end only, which doubles it into the 115 MHz ``word_clk``; each camera may run up to 300 ppm away from it
   * - ``out_clk``
     - up to 100 MHz
     - the output path and the bus, asynchronous to the others; 25 MHz scan clock in shift mode
   * - ``spi_sck``
     - up to 10 MHz
     - the SPI slave, running only while ``spi_cs_n`` is low

The bus throughput scales with ``out_clk``, and 100 MHz gives 200 Mpixel/s against the cameras' 147 Mpixel/s on average.

The front end's sample timing assumes the specification's limits on the word clock at the slow corner, an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns.
Insertion delay is the latest arrival at any ``word_clk`` register or SRAM write clock from the front end's ``word_clk`` pin, and skew is the spread of those arrivals, without derates.

.. list-table:: Word clock (R10, clock report on the flow's extraction)
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
   * - insertion delay
     - 2.7 ns
     - 2.272 ns
     - 1.163 ns
   * - skew
     - 0.6 ns
     - 0.351 ns
     - 0.307 ns
   * - spread with the 5% derates
     -
     - 0.568 ns
     - 0.411 ns

These figures come from the flow's extraction, because sign-off's extraction leaves five ``word_clk`` trunk nets partly without parasitics (see Known limits).

Output bus
==========

The bus is source-synchronous.
``out_data`` and ``out_valid`` change on the rising edge of ``out_clk`` and are captured on the next rising edge of ``out_fwd_clk``, inside the lag window that the interface document's Output bus section gives.
At the pins that window leaves the receiver 4.5 ns of setup and 1.0 ns of hold, from which the board's skew between a data trace and the clock trace must come.

The window is timed at the board load of 5 pF given under Board.
``out_fwd_clk`` leaves through the same pad cell as the bus, so the pad delays cancel only while the bus and the clock see the same load, and their traces and receiver inputs should be matched.

.. list-table:: Lag of the bus behind out_fwd_clk at the pins (R10)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - lag, nominal arrivals, flow's extraction
     - 3.30 to 4.16 ns
     - 1.23 to 1.80 ns
   * - lag, with the 5% derates, sign-off's extraction
     - 2.70 to 4.44 ns
     - 0.97 to 1.86 ns
   * - spread of the 33 bus registers' clocks, flow's extraction
     - 0.214 ns
     - 0.079 ns

The longest lag is on ``out_data[9]`` and the shortest on ``out_data[30]`` at both corners.
With the derates the shortest lag at the fast corner is below the window, and sign-off's output hold misses by 0.013 ns on ``out_data[30]`` and three more bits (see Known limits).

SPI timing
==========

The SPI port's timing at the pins is given in the interface document's SPI section, and sign-off times it with ``spi_miso`` at 5 pF.

.. list-table:: SPI margins at the pins (R10, sign-off)
   :header-rows: 1

   * - check
     - slow
     - fast
   * - ``spi_mosi`` setup
     - 57.536 ns
     - 58.876 ns
   * - ``spi_mosi`` hold
     - 0.625 ns
     - 0.225 ns
   * - ``spi_cs_n`` recovery (release of the frame clear)
     - 57.053 ns
     - 58.724 ns
   * - ``spi_cs_n`` removal
     - 0.871 ns
     - 0.267 ns
   * - ``spi_miso`` setup at the host
     - 4.188 ns
     - 7.431 ns
   * - ``spi_miso`` hold at the host
     - 3.109 ns
     - 1.166 ns

The tightest ``spi_miso`` path is its output enable from ``spi_cs_n``.
A host that changes ``spi_mosi`` on the falling edge of a 10 MHz ``spi_sck`` does so 50 ns after the rising edge, later than the 40 ns that the constraints assume.
The setup margin covers that difference, but the case is not timed as such.

Front end's obligations
=======================

The die is built and signed off against the front end's abstract (``coax_frontend.lef`` and its abstract layout), its Liberty views (``coax_frontend_slow.lib``, ``_typ.lib`` and ``_fast.lib``) and its behavioural model, so the front end that is delivered must match each of them.

.. list-table:: Front-end pins
   :header-rows: 1

   * - pins
     - direction
     - edge and layer
     - timing at the pin, at every corner
   * - ``word_clk``
     - output
     - east, Metal3
     - the core's word clock, at most 0.2592 pF of load
   * - ``sample0``, ``sample1`` (70 each), ``error[1:0]``
     - output
     - east, Metal3
     - valid 3.5 ns after the rising edge of ``word_clk``, at up to 0.2592 pF
   * - ``sample2``, ``sample3`` (70 each), ``error[3:2]``
     - output
     - south, Metal2
     - as above
   * - ``dac0``, ``dac1`` (8 each), ``backchannel[1:0]``
     - input
     - east, Metal3
     - setup 3.9 ns and hold 0 ns at the rising edge of ``word_clk``, 4 fF
   * - ``dac2``, ``dac3`` (8 each), ``backchannel[3:2]``
     - input
     - south, Metal2
     - as above
   * - ``ref_clk``
     - input
     - west, Metal3
     - 4 fF
   * - ``coax``, ``avdd``, ``avss`` (4 each)
     - analog
     - north and west, Metal2 and Metal3
     - no arcs, joined to their analog pads
   * - ``VDD``, ``VSS``
     - supply
     - six TopMetal1 straps each
     - 20 mA from the core supply

At R10 the die meets these pins with at least 5.149 ns of setup and 1.226 ns of hold on the samples, as the specification's Known risks section lists, and at least 0.801 ns of setup (``dac3[3]``, slow) and 0.988 ns of hold (``dac3[1]``, fast) on the DAC codes and back-channel bits.
The front end draws its 20 mA through the TopMetal2 straps above its own, and its internal drop must stay within the rest of the 3% given under Supplies and power-up.

The abstract states an ``ANTENNADIFFAREA`` of 0.6 um2 on Metal2 and Metal3 for each of the 285 outputs, and the die's wiring to those pins is checked with that diffusion, so each output driver must provide at least 0.6 um2 of diffusion on its pin.
Each of the 37 inputs states an ``ANTENNAGATEAREA`` of 0.2 um2, so an input with less gate area needs a diode of its own.
The abstract layout draws neither, so the kit's antenna deck on the die's GDS cannot see them (see Known limits).

Its own layout must reach at least FRONTEND_MIN% on Activ and on each of Metal1 to Metal5, fill included, over its whole area, so that every 800 um window of the die that takes in part of the front end reaches the kit's 25% (AFil.g2 and M1Fil.h to M5Fil.h).
The die's fill keeps off the front end's area.

A 40 um band along the front end's south and east edges is kept free of cells and is crossed only by the front end's own nets, to keep switching noise off the front end.
Its north and west edges face the pad ring, and the analog pads' ``pad`` stubs are wired straight to its analog pins, so those pins see the pads with the pad cells' primary protection only, without their secondary protection resistor.

Test
====

Scan test is entered by holding ``test_mode`` high.
Every clock domain is then clocked from ``out_clk`` at up to 25 MHz, and ``rst_n`` resets every register directly, including the SPI frame registers.
After the initial reset the tester holds ``rst_n`` high and ``spi_cs_n`` low.
While ``scan_en`` is high, four scan chains shift from ``fsync[i]`` to ``out_data[i]``.
Holding ``scan_en`` low for one rising edge of ``out_clk`` captures every scan flop's functional input.
The tester drives ``fsync`` 0 to 10 ns after a rising edge of ``out_clk`` and strobes ``out_data[3:0]`` within 10 ns of one.
``spi_mosi`` is forced after a load and held through the capture edge and the next load.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - scan flops
   * - 0
     - ``fsync[0]``
     - ``out_data[0]``
     - 1,205
   * - 1
     - ``fsync[1]``
     - ``out_data[1]``
     - 1,205
   * - 2
     - ``fsync[2]``
     - ``out_data[2]``
     - 1,204
   * - 3
     - ``fsync[3]``
     - ``out_data[3]``
     - 1,204

A pattern needs as many shift cycles as the longest chain, 1,205 in the present netlist.
The pattern generator must mask the captured value of the first stage of every synchronizer (92 flops), whose input crosses from another clock root or from a pin.
On the present layout it must also mask the register file's registers that load from the SPI request fields, whose paths from the ``spi_sck`` root miss hold in capture.
Both mask lists are given by instance pattern in the specification's Scan section.

Hand-off views
==============

The hand-off is the GDS with seal ring and fill, the front end's views, the bonded pad list, the chip's LEF, Liberty, netlists, SPEF and constraints, and the sign-off reports.
``make handoff`` runs the flow to the sealed GDS and writes the views from the final database into ``build/handoff/``, with ``MANIFEST.txt`` listing each file's size and SHA-256 sum.
``make handoff-views`` writes them from the database as it stands, without running the flow, and ``HANDOFF_RESULTS`` and ``HANDOFF_DIR`` can point it at another copy of a final database and another output folder.

Each view is read back once after it is written and is held to the final database.
A view that fails its check is removed, so make stops and no manifest is written.
The figures in the table are from the configured build of run R09.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read-back check
   * - ``mookaite_chip.gds``
     - the sealed and filled GDS
     - one top cell ``mookaite_chip``, outline equal to the die (2,590 um square), 84 bond pads counted through the hierarchy
   * - ``mookaite_chip.lef``
     - the die's abstract, with the bond pads as pins
     - every port of the database as a pin with a shape and its direction, and nothing else, macro size equal to the die
   * - ``mookaite_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, each written with only its corner loaded, from the ``func`` constraints with propagated clocks and without the board's driving cells
     - one cell ``mookaite_chip`` whose 64 pins are the database's ports
   * - ``mookaite_chip.v``
     - the flow's final netlist, without fill, antenna, pad filler, corner and bond pad cells
     - one module, linked against the kit's LEFs, its 60 ports and 38,715 instances equal to the database less those cells
   * - ``mookaite_chip_physical.v``
     - every instance, fill and physical cells included, with the supply ports and connections
     - one module, linked, 64 ports and all 332,664 instances
   * - ``mookaite_chip.spef``
     - the flow's extraction of the routed database, for every corner
     - every net in the file is in ``mookaite_chip.v``, every net of two or more pins has its parasitics unless the database has no wire on it, and no net is left open at the end of the file
   * - ``mookaite_chip_func.sdc``, ``mookaite_chip_shift.sdc``
     - the constraints of both modes
     - read against ``mookaite_chip.v`` at the slow corner without a warning, and every clock that the file creates exists with a source
   * - ``pad_list.csv``, ``pad_list.txt``
     - the bonded pad list (see Pads)
     - each of the 84 leads once and the supply counts of the specification
   * - ``coax_frontend.lef``, ``coax_frontend.gds``
     - the front end's abstract and its abstract layout
     - pins, directions and size equal to the front end's master in the database, one top cell of 600 um square without bond pads
   * - ``coax_frontend_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the front end's timing views
     - one cell ``coax_frontend`` whose 336 pins are the master's
   * - ``coax_frontend_model.sv``, ``mookaite_model.sv``, ``frontend_stimulus_pkg.sv``
     - the front end's behavioural model and the two packages that it imports
     - elaborated by Verilator with its packages, with its ports named, directed and indexed as the master's pins

The flow's OpenRCX rules hold a single corner, so one SPEF is handed over and serves every corner.
The kit's min, nom and max OpenRCX rules are not used, because on the same database the nominal set gives 848 pF of total net capacitance against 320 pF from the flow's rules.
The SPEF has no parasitics for the 60 port nets, which have no wire in the database.
On 48 of them the bond pad joins its pad cell by overlap, while the twelve analog nets to the front end are open in the layout, as the sign-off run R10 records.

The timing models carry no OCV derate, and the falling edge of ``out_fwd_clk`` has no meaningful arc; only its rising edge relates the bus.

The checks hold each view to the database that it was written from, so they catch a damaged, truncated or mismatched view but not a fault in the database itself.
They read names, counts and sizes only.
The timing arcs of the Liberty views and the shapes of the GDS beyond its outline and bond pads are not compared.
``make handoff-faults`` runs the same checks on damaged copies of built views, at least one for each kind of check, and passes only when every check rejects its copy.
The copies are a truncated GDS, netlist and SPEF, a LEF without one pin, a Liberty view with a pin renamed, a netlist without one instance, constraints with the word clock on a missing pin, and a model with a port added and with a bus one bit wider.
It also runs the pad list's check on ``tests/cases/pad_list_lead_missing.csv``, a list without lead 27.

Pads
====

The pad list is written from the routed database by query, as ``pad_list.csv`` and as a table with the same rows in ``pad_list.txt``.
Each row gives the package lead, the side, the pad's place on that side in the order of the specification's Pads section, the pad instance and its cell, the net or supply, the function, and the centre of the bond pad in micrometres from the die's south-west corner.

Lead 1 is the northernmost pad of the west side, and the leads count counter-clockwise as seen from above: down the west side, west to east along the south side, up the east side and east to west along the north side.
This numbering has not been checked against a drawing of the package.

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - cell
   * - core (``VDD``, ``VSS``)
     - 7 pairs
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
   * - I/O (``IOVDD``, ``IOVSS``)
     - 5 pairs
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
   * - front end's analog supply (``avdd``, ``avss``)
     - 8 pads, four of each
     - ``sg13g2_IOPadAnalog``

The 24 core and I/O supply pads and the 60 pads with a port, the analog supplies among them, fill the 84 leads.
The list's check fails unless each lead appears exactly once and the supplies match these counts.

Known limits
============

The design is not signed off.
Each open row of sign-off's pending list is given below with its figure, from R10 unless another run is named.

.. list-table::
   :header-rows: 1

   * - row
     - what is open
     - figure
   * - ``mookaite_chip:slack``
     - setup at the slow corner in the line writers of links 1 and 3, whose nets detour round the lower SRAM row, and output hold at the fast corner on four bus bits
     - -2.115 ns over 104 endpoints (97.7 ns in all), and -0.013 ns on ``out_data[30]``
   * - ``mookaite_chip:electrical``
     - slew and capacitance on the same detoured nets, and the SRAMs' data-input slews
     - 39 pins up to 3.796 ns against 2.507 ns, 24 pins up to 351.5 fF against 300 fF, and 0.619 ns against 0.476 ns (typical) and 0.466 ns against 0.38 ns (fast)
   * - ``mookaite_chip:clocks``
     - clock-pin slew in the ``out_clk`` leaf clusters below the core taps, at the typical corner
     - up to 375.5 ps against 150 ps on 352 of 4,823 pins
   * - ``mookaite_chip:parasitics``
     - nets without full parasitics in sign-off's extraction, the open nets below
     - 24 nets
   * - ``mookaite_chip:routing``
     - opens on the twelve analog nets, which have no wire drawn, and on ``word_clk`` and ``out_clk`` trunk nets, which come apart at buffer pins, with Min Area markers on the trunks, and port nets that reach TopMetal2 at their bond pads against a top signal layer of Metal5
     - 24 open nets, 19 markers, 60 port nets
   * - ``mookaite_chip:lvs``
     - opens on the same nets, each trunk net in two or three pieces
     - 24 nets
   * - ``mookaite_chip:drc``
     - density only, with the 800 um windows over the front end's and the SRAMs' abstracts short of fill
     - global Activ 33.40% against 35%, AFil.g2 in 4 windows, M1Fil.h to M5Fil.h in 2 to 8 windows each
   * - ``mookaite_chip:faults:word_clk_tap_late``
     - the planted late word-clock tap has no passing clock report to turn, because the report already fails on the bus registers' spread
     - shown failing on the trial database (R08)
   * - ``antenna_strict``
     - the kit's antenna deck made strict marks gates near the front end's east and south edges, where the abstract draws no driver diffusion
     - 6 gates in 60 markers, 4 above the ratio of 220 (worst 373.6)
   * - ``bus_register_spread``
     - the bus registers' clock spread at the slow corner, by the flow's extraction
     - 0.214 ns against 0.15 ns
   * - ``shift_capture_mode``
     - no capture mode is constrained, and the crossings between the three clock roots on one scan clock miss hold
     - 388 D inputs, up to 0.78 ns at the fast corner (R09)
   * - ``limits_cells``
     - the locked limits plan 60,000 cells where the specification plans 30,000, which the design meets as well
     - 30,475 logic cells
