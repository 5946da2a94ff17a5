=================
Integration notes
=================

``mookaite_chip`` is a complete die with its pad ring, so it is integrated on a board and in a package rather than in a larger chip.
The package is the 84-lead QFN of the single-link part, with one pad per lead.

Board
=====

Every output is specified at a board load of 5 pF.
The clocks that the board supplies are listed under Reset and clocks.
``fsync`` inputs are asynchronous and are synchronized on the chip.
``test_mode`` and ``scan_en`` must be tied low in operation.

The front end's analog supplies (``avdd`` and ``avss``) and the coax inputs are wired from their pads straight to the front end, so the board must provide the analog supplies' decoupling and the coax termination.

Bring-up
========

After ``rst_n`` rises, ``CHIP_ID`` reads 0x4D44 and every link starts to recover its camera's clock without software.
A link is ready when its bit in ``STATUS`` shows frame lock.
A link does not lock while its camera repeats one, two or three words, so a camera that sends such blanking until it streams locks its link during its first frame, whose lines are not delivered (specification, Frame gearbox).
Blanking that carries a counter can lock a link at a wrong alignment, about once in 1,100 link-ups for a 2-bit counter in the lowest pixel bit, so cameras should send constant blanking.
Software normally enables the interrupts it needs in ``IRQ_ENABLE`` and then only reads counters and clears ``IRQ_STATUS``.
``REVISION`` tells the releases apart: release 1.1 reads 0, release 1.2 reads 0x0001 and revision 2.0 reads 0x0200, release 2.1 reads 0x0201, revision 3.0 reads 0x0300 and revision 4.0 reads 0x0400, and a metal-only change raises the low byte.
From release 1.2 on, software that sends control bytes can enable ``BC_DONE_ENABLE`` and wait for ``irq`` in place of polling bit 8 of ``BC_TX``.
It must clear a link's ``BC_DONE`` bit before it writes that link's ``BC_TX``, as the interface states.
A release 1.1 driver runs unchanged on release 1.2 and revision 2.0, because ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their bits.
The echo cancellers adapt from reset with the default step, and ``ECHO_CTRL`` can stop or freeze them.

Supplies and power-up
=====================

The die has three supplies: the core supply (``VDD``, ``VSS``), the I/O supply of the pad ring (``IOVDD``, ``IOVSS``) and the front end's analog supplies (``avdd``, ``avss``), which reach the front end only.
Their pads are listed under Pads.

.. list-table:: Supplies, with the workload at the slow corner (R90)
   :header-rows: 1

   * - supply
     - voltage at the slow, typical and fast corners
     - power and current
   * - ``VDD``, ``VSS``
     - 1.08, 1.20 and 1.32 V
     - 86.8 mW in the drop analysis, about 80 mA, of which the front end 24.0 mW (about 22 mA)
   * - ``IOVDD``, ``IOVSS``
     - 3.0, 3.3 and 3.6 V
     - within the pad cells' 101.3 mW, which the power report does not split by supply
   * - ``avdd``, ``avss``
     - set by the front end
     - not specified, and each net is wired for 20 mA

Sign-off's power analysis of the bench's workload run at the slow corner gives 188.2 mW, of which the pad cells take 101.3 mW and the macros (the front end and the SRAMs) 46.0 mW (R90).
Its drop analysis loads the rest, 86.8 mW, onto ``VDD`` and ``VSS``.
Note that most of the pad cells' figure is switching power that the analysis puts on the twelve analog pads, whose nets carry the front end's supplies and the coax rather than logic, so the total overstates the die's draw.
The 34 bus output pads take 24.9 mW at 5 pF at the typical corner (R10).

.. list-table:: Static drop at the slow corner (R90)
   :header-rows: 1

   * - rail
     - worst on the rail (sign-off)
     - at the front end's straps
     - limit
   * - ``VDD``
     - 1.336% (14.43 mV)
     - 1.482%
     - 3%
   * - ``VSS``
     - 1.265% (13.66 mV)
     - 1.458%
     - 3%

The drop at the front end's straps adds the drop along its TopMetal1 straps to the drop that sign-off finds at their centres.
The die's drop and the front end's own drop add, so the front end's internal grid has the rest of the 3%, which is 1.51% on ``VDD`` and 1.54% on ``VSS`` at these figures.

The logic has no power-on reset, so ``rst_n`` must be held low until ``VDD`` is stable.
It resets every register asynchronously and needs no clock while it is low.

Reset and clocks
================

When ``rst_n`` rises, the ``word_clk`` and ``out_clk`` domains each leave reset through their own reset synchronizers, and a domain whose clock has not yet started stays in reset until it does.
The SPI frame logic stays cleared until ``spi_cs_n`` has been seen high after the reset, and the interface document's SPI section states which first frame is accepted.
The release timing and what each software reset does are given in the specification's Resets section.

.. list-table:: Clocks from the board
   :header-rows: 1

   * - pin
     - frequency
     - use
   * - ``ref_clk``
     - 57.5 MHz
     - the front end only, which doubles it into the 115 MHz ``word_clk``, and each camera may run up to 300 ppm away from it
   * - ``out_clk``
     - up to 100 MHz
     - the output path and the bus, asynchronous to the others, and the scan clock in test mode
   * - ``spi_sck``
     - up to 10 MHz
     - the SPI slave, running only while ``spi_cs_n`` is low

The bus throughput scales with ``out_clk``, as the specification's Rates section derives.

The front end's sample timing assumes the limits on word-clock insertion delay and skew that the specification's Word-clock tree section defines.

.. list-table:: Word clock (R17, clock report on sign-off's extraction)
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
   * - insertion delay
     - 2.7 ns
     - 2.338 ns
     - 1.110 ns
   * - skew
     - 0.6 ns
     - 0.381 ns
     - 0.258 ns
   * - spread with the 5% derates
     -
     - 0.604 ns
     - 0.360 ns

Sign-off's extraction now carries every clock net, and its slow corner takes 1.12 times the flow's nominal capacitance (R13).
The flow's extraction gives 2.271 ns of insertion and 0.346 ns of skew at the slow corner, with 0.564 ns of derated spread.
Note that the derated spread at the slow corner on sign-off's extraction is 4 ps over the 0.6 ns that the specification allows for skew.

Output bus
==========

The bus is source-synchronous.
``out_data`` and ``out_valid`` change on the rising edge of ``out_clk`` and are captured on the next rising edge of ``out_fwd_clk``, inside the lag window that the interface document's Output bus section gives, so the receiver needs no clock delay of its own.
At the pins that window leaves the receiver 4.5 ns of setup and 1.0 ns of hold, from which the board's skew between a data trace and the clock trace must come.

The window is timed at the board load of 5 pF given under Board.
``out_fwd_clk`` leaves through the same pad cell as the bus, so the pad delays cancel only while the bus and the clock see the same load, and their traces and receiver inputs should be matched.

The lag measured on R17 is given, bit by bit and corner by corner, in the specification's Known risks section (Output bus lag).
On sign-off's extraction it runs from 3.448 to 4.187 ns at the slow corner and from 1.284 to 1.773 ns at the fast corner, and the bus registers are clocked within 0.106 ns and 0.038 ns.
It stays inside the window at both corners with the derates too, so sign-off's output hold passes with 0.047 ns at the fast corner and output setup with 0.503 ns at the slow corner.
These figures include the longer clock offset of the bus registers and the second balancing of their taps on the global route, which the specification's Output bus timing section gives.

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

The die meets the sample pins with the margins that the specification's Known risks section lists (R17), and met the DAC codes and back-channel bits with at least 0.801 ns of setup (``dac3[3]``, slow) and 0.988 ns of hold (``dac3[1]``, fast) in R10, which R17 did not measure separately.
The front end draws its core current through the TopMetal2 straps above its own, and its internal drop must stay within the rest of the 3% given under Supplies and power-up.

The abstract states an ``ANTENNADIFFAREA`` of 0.6 um2 on Metal2 and Metal3 for each of the 285 outputs, and the die's wiring to those pins is checked with that diffusion, so each output driver must provide at least 0.6 um2 of diffusion on its pin.
Each of the 37 inputs states an ``ANTENNAGATEAREA`` of 0.2 um2, so an input with less gate area needs a diode of its own.
The abstract layout draws neither, so the kit's antenna deck on the die's GDS cannot see them (see the specification's Floorplan section).

Its own layout must reach at least 35% on Activ and on each of Metal1 to Metal5, fill included, in every part of its area, so that every 800 um window of the die that takes in part of the front end reaches the kit's 25% (AFil.g2 and M1Fil.h to M5Fil.h).
The die's fill keeps off the front end's area.

The keep-out band along the front end's south and east edges, which the specification's Floorplan section gives, is crossed only by the front end's own nets and holds unconnected fill.
Its north and west edges face the pad ring, and the analog pads' ``pad`` stubs are wired straight to its analog pins, so those pins see the pads with the pad cells' primary protection only, without their secondary protection resistor.

Test
====

Scan test is entered by holding ``test_mode`` high.
Every clock domain is then clocked from ``out_clk`` at up to 25 MHz, and ``rst_n`` resets every register directly, including the SPI frame registers.
After the initial reset the tester holds ``rst_n`` high and ``spi_cs_n`` low.
While ``scan_en`` is high, four scan chains shift from ``fsync[i]`` to ``out_data[i]``, and holding ``scan_en`` low for one rising edge of ``out_clk`` captures every scan flop's functional input.
A pattern needs as many shift cycles as the longest chain.

The specification's Scan section gives the chains and their lengths, the tester's timing at the test ports and, by instance pattern, the flops whose captured values the pattern generator must mask.
The masks cover the first stage of every synchronizer, whose input crosses from another clock root or from a pin.

Hand-off views
==============

The hand-off is the sealed and filled GDS, the chip's LEF, Liberty, netlists, SPEF and constraints, the bonded pad list and the front end's views, 21 files in all.
The sign-off reports are not part of it.
``make handoff`` runs the flow to the sealed GDS and writes the files from the final database into ``build/handoff/``, with ``MANIFEST.txt`` listing each file's size and SHA-256 sum.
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
   * - ``mookaite_chip_func.sdc``, ``mookaite_chip_shift.sdc``, ``mookaite_chip_capture.sdc``
     - the ``func``, ``shift`` and ``capture`` constraints as sign-off reads them on the routed design, with every clock propagated
     - read against ``mookaite_chip.v`` at the slow corner without a warning, every clock that the file creates exists with a source, and every clock is propagated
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

The flow's OpenRCX rules hold a single corner at nominal RC, so one SPEF is handed over for every corner.
Sign-off's extraction equals it except that its slow corner takes 1.12 times the capacitance and its fast corner 0.88 times (R13).
A slow-corner analysis on the handed-over SPEF is therefore optimistic unless it scales the capacitance, and the three timing models, which are written from this SPEF, carry nominal capacitance at every corner.
The kit's min, nom and max OpenRCX rules are not used, because on the same database the nominal set gives 848 pF of total net capacitance against 320 pF from the flow's rules.
The port nets of the digital pads have no routed wire and no parasitics, because each bond pad joins its pad cell by overlap.
The coax inputs are signal wiring from each pad's ``pad`` stub to the front-end pin (the specification's Pads section), so the SPEF gives their resistance and capacitance over that stretch, which the front end's input termination sees in series.
The path from the bond pad to the stub lies inside the pad cell and is not extracted.
The analog supplies are special wiring and have no parasitics in the SPEF.

.. list-table:: Coax inputs from the pad's stub to the front-end pin, sign-off's extraction (R34)
   :header-rows: 1

   * - net
     - resistance
     - capacitance, slow
     - capacitance, fast
   * - ``coax_in[0]``
     - 10.20 ohm
     - 2.02 fF
     - 1.59 fF
   * - ``coax_in[1]``
     - 10.20 ohm
     - 2.07 fF
     - 1.63 fF
   * - ``coax_in[2]``
     - 9.95 ohm
     - 2.02 fF
     - 1.59 fF
   * - ``coax_in[3]``
     - 9.95 ohm
     - 2.02 fF
     - 1.59 fF

The resistance is the same at both corners and equals that of a minimum-width wire on one layer at the flow's 0.44 ohm/um, although each wire is 2 um wide and runs on Metal2 and Metal3 in parallel.
From the kit's 0.103 ohm per square the two layers give about 0.6 ohm, so the table is an upper bound on the series resistance.

The constraints that the flow reads make the clocks propagated only once the flow has built the clock tree, and in the flow's own stages they leave ``scan_en`` free and the bus outputs untimed.
The handed-over files are written from them with these switches resolved for the routed design, as sign-off reads them, so they depend on no variable of the flow.
A timer that reads ``mookaite_chip.v``, ``mookaite_chip.spef`` and one of them therefore propagates every clock, with the word clock's insertion and the bus registers' clock offset, as sign-off does.

The timing models carry no OCV derate and define no ``out_fwd_clk`` clock, so the bus and ``out_fwd_clk`` itself have arcs from ``out_clk``, and the bus lag is the difference of their rising-edge delays.

The checks hold each view to the database that it was written from, so they catch a damaged, truncated or mismatched view but not a fault in the database itself.
They read names, counts and sizes only, and whether each clock of the constraints is propagated.
The timing arcs of the Liberty views and the shapes of the GDS beyond its outline and bond pads are not compared.
``make handoff-faults`` runs the same checks on damaged copies of built views, at least one for each kind of check, and passes only when every check rejects its copy.
The copies are a truncated GDS, netlist and SPEF, a LEF without one pin, a Liberty view with a pin renamed, a netlist without one instance, constraints with the word clock on a missing pin and with ``out_fwd_clk`` left ideal, and a model with a port added and with a bus one bit wider.
It also runs the constraints' check on the functional constraints as the flow reads them, whose clocks are ideal, and the pad list's check on ``tests/cases/pad_list_lead_missing.csv``, a list without lead 27.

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

The design is not signed off: sign-off gives SIGNOFF OPEN on R34, the clean-clone build of release 1.1, because two items stay open that are faults of the checks.
Each open row of sign-off's pending list is given below with its figure from R34.
A row given as a fault of the check is one that sign-off counts against the die where the project's own check, named in the row, finds the rule met.

.. list-table::
   :header-rows: 1

   * - row
     - what is open
     - figure
   * - ``mookaite_chip:parasitics``
     - fault of the check, which counts the twelve analog nets as loaded nets without full parasitics although they have no timing: the coax inputs' wiring from the stub to the front-end pin is extracted, but their ports lie on the bond pads, which the pad cells join to the stubs inside themselves, and the analog supplies are special wiring, which the extraction does not carry; the flow's read-back of the analog wires and LVS stand in
     - 12 of 39,024 nets at every corner
   * - ``mookaite_chip:routing:top_layer``
     - fault of the check, which counts the port nets that reach TopMetal2 only at the kit's bond pads as signal routing above Metal5, while the floorplan check's routed-layer test finds no signal or clock wire above Metal5
     - 60 port nets

The analog supplies stay signal nets because, built as supply nets of their own (R33), they stopped sign-off's gate-level simulation, power and drop analysis: its final netlist named each analog supply pad's ``pad`` pin on an undeclared supply net, and its flattening of the kit's pad model turned that into a wire driving itself.
The front end's abstract therefore still declares ``avdd`` and ``avss`` as signal inputs, and a front end delivered with them as supply pins needs the same change to the chip's netlist and sign-off.

The density windows over the front end no longer miss: with the fill of R31, sign-off's DRC passes every density rule on R34's GDS with the front end counted as empty.

R17 no longer shows these misses of R10: the opens on ``word_clk`` and ``out_clk`` trunk nets, the clock-pin slew in the ``out_clk`` leaf clusters, the bus registers' clock spread, the output hold at the fast corner and the global Activ density.
The planted late word-clock tap, which had no passing clock report to turn in R10, turned R17's passing clock report to a failure in sign-off's faults check (6 of 6 faults seen).
R22 no longer shows R17's setup miss, capture hold misses, slew and load misses, clock-pin slew or antenna net, nor its off-grid fill, and passes sign-off's slack, electrical, clocks, antenna and LVS checks in every mode and corner; its word clock was over the budgets of the specification's Word-clock tree section (2.418 ns and 0.463 ns against 2.4 and 0.4 ns), within the limits.
R28 adds the routed repair stage's word-clock step and has the word clock within its budgets, 2.358 ns of insertion and 0.336 ns of skew on sign-off's slow extraction (0.563 ns with the derates), with setup at +0.232 ns at the slow corner and hold at +0.051 ns at the fast corner.
R34 gives the same timing and clock figures to the picosecond, and the density rows are gone.
