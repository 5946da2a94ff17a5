=====================================
R15: capture-mode timing of R09's die
=====================================

Capture is the scan cycle in which ``test_mode`` stays high and ``scan_en`` is low for one rising edge of ``out_clk``, so every scan flop takes its D input with the ``word_clk``, ``out_clk`` and ``spi_sck`` roots all on the scan clock.
No mode had constrained it before this run.
The capture constraints (``constraints/capture.sdc``) follow the shift constraints, with ``scan_en`` held low and the same budgets on the test ports (``fsync`` in and ``out_data[3:0]`` out, 0 to 10 ns against ``scan_clk``).
They remove the D hold checks on the first stage of every synchronizer (92 D inputs), which the pattern generator masks (specification, section Scan), and keep those of every other path between registers.

What was run
============

Every run used R09's final database and sign-off's own SPEF.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``signoff run`` on a copy of the sign-off configuration with a third ``[[mode]]`` for the capture constraints, ``--only timing -j 2``
     - 11 min 20 s
     - PARTIAL. In capture, setup, recovery, output budgets, pulse width, port skew, ``sdc``, ``constrained`` and ``exceptions`` pass, and hold fails at every corner
   * - the same copy, ``--only crossings``
     - 36 s
     - PASS, once ``spi_mosi`` was listed for capture as an input of scheme ``other``
   * - ``scripts/capture_timing.sh build/r09/results/6_final.odb build/r10_signoff/parasitics``
     - 70 s
     - FAIL. Hold misses outside the masks at every corner

The shift simulation was not run again.
Its last log is of a database identical to R09's ``6_final.odb`` (compared byte for byte), and gives chains of 1,205, 1,205, 1,204 and 1,204 flops, 4,818 in all, with ``SCAN SHIFT PASS``.

The first timing run gave ``spi_mosi`` an input delay against ``scan_clk`` like ``fsync``.
It failed the port skew at the slow corner because the SPI register that takes ``spi_mosi`` is clocked from the short ``spi_sck`` root:

.. code-block:: text

   fail port_skew/capture/slow_1p08V_125C/scan_clk: 1.7171 ns (at most 1.2), u_core.u_spi_slave.shift[0]$_DFF_PP0_/CLK at 1.353, mean 3.07; 3 of 7 port registers over

``spi_mosi`` carries no scan data.
The tester forces it after a load and holds it until the next load has ended, so the constraints now bound it to one ``scan_clk`` period with its hold check removed, as shift mode does.
The second run gave 0.195 ns of port skew at the slow corner.

Cause of the misses
===================

In capture a path between two roots is timed inside one clock, and the trees are balanced only within each root.
At the fast corner the ``spi_sck`` root reaches its registers 0.55 ns after the ``out_clk`` pin, while the ``word_clk`` root, with its trunk and tap delay lines, reaches the register file 1.35 ns after it:

.. code-block:: text

   Startpoint: u_core.u_spi_slave.request_data[8]$_DFFE_PP0P_
   Endpoint: u_core.u_register_file.irq_enable[8]$_DFFE_PN0P_
                    0.0162    0.0014    0.5480 ^ u_core.u_spi_slave.request_data[8]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                        0.7712   data arrival time
                    0.0164    0.0014    1.3507 ^ u_core.u_register_file.irq_enable[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                        1.2574   data required time
                                       -0.4863   slack (VIOLATED)

Every miss lies between two roots.
The masked ones are the commit-pointer and hold-request synchronizers in the output arbiter (``word_clk`` root into ``out_clk`` root) and the register file's request synchronizer (``spi_sck`` root into ``word_clk`` root).
The others are the register file's registers that load from the SPI request fields (``request_address``, ``request_data`` and ``request_write``), a qualified crossing with no synchronizer on its data.
Those are the counters (``g_counter*.count*``), the link registers (``g_link*.byte_register*``, ``g_link*.echo_register*``, ``g_link*.byte_write``), ``read_data*``, ``irq_status*``, ``irq_enable*`` and ``soft_reset*``.
The fast corner's 224 contain the other corners' endpoints.

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold misses
     - on masked first stages
     - outside the masks
     - worst masked (ns)
     - worst outside (ns)
   * - slow
     - +3.251
     - 162
     - 37
     - 125
     - -1.109
     - -0.980
   * - typical
     - +3.904
     - 202
     - 37
     - 165
     - -0.725
     - -0.649
   * - fast
     - +4.271
     - 261
     - 37
     - 224
     - -0.533
     - -0.486

.. list-table::
   :header-rows: 1

   * - masked synchronizer
     - misses
     - worst at slow / typical / fast (ns)
   * - ``u_core.u_output_arbiter.reader*.u_line_reader.u_commit_sync``
     - 32 of 32
     - -0.867 / -0.555 / -0.402
   * - ``u_core.u_output_arbiter.u_hold_sync``
     - 4 of 4
     - -0.762 / -0.493 / -0.374
   * - ``u_core.u_register_file.u_request_sync``
     - 1 of 1
     - -1.109 / -0.725 / -0.533

The other 55 masked first stages meet hold at every corner and are masked by rule.
Sign-off's capture hold figures equal those outside the masks exactly:

.. code-block:: text

   fail hold/capture/slow_1p08V_125C: -0.97977 ns (at least 0), u_core.u_spi_slave.request_data[8]$_DFFE_PP0P_/Q to u_core.u_register_file.irq_enable[8]$_DFFE_PN0P_/D; 125 of 9949 endpoints miss, by 56.09 ns in all
   fail hold/capture/typ_1p20V_25C: -0.64858 ns (at least 0), ...; 165 of 9949 endpoints miss, by 44.16 ns in all
   fail hold/capture/fast_1p32V_m40C: -0.48626 ns (at least 0), ...; 224 of 9949 endpoints miss, by 43.1 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - before (R09, tree database)
     - after (R15, routed, sign-off's SPEF)
   * - capture constraints
     - none
     - ``scan_en`` low, test-port budgets of shift mode, 92 first stages masked
   * - D hold at the crossings, fast
     - 388 D inputs miss, worst -0.78 ns, under the shift constraints with D checks kept
     - 261 miss, worst -0.533 ns, 224 of them outside the masks (worst -0.486 ns)
   * - D hold at the crossings, slow
     - not reported
     - 162 miss, worst -1.109 ns, 125 outside the masks (worst -0.980 ns)
   * - capture port skew, slow
     - none
     - 0.195 ns (1.717 ns with ``spi_mosi`` clocked)

Fix
===

The register-file misses need hold margin in capture, which only the layout can give.
About 0.6 ns of added delay at the fast corner (about 1.3 ns at the slow one) on the request-field nets would clear all three corners.
In the functional mode these paths are bounded to one ``word_clk`` period, which must still hold on the repaired layout.
The flow's hold repair and the ECO repair read only the functional constraints, so either would need the capture constraints as a second hold scenario.
The other choice is to mask these registers as well, which loses most of the register file's capture coverage.
Until one of these is done the capture timing script fails and capture hold stays open in sign-off.

The capture timing script lists every hold miss at each corner in its own session, with the masked checks left in.
It fails on R09 as above.
It was also seen to pass, and to fail on bad constraints, with copies of the capture constraints:

.. list-table::
   :header-rows: 1

   * - copy of the constraints
     - result
   * - with the register file's registers above masked too (445 masked D inputs)
     - PASS, every miss at all three corners masked
   * - the same, without the ``u_commit_sync`` row
     - FAIL, with the 32 commit-pointer first stages listed at each corner
   * - ``u_hold_sync`` renamed so that its pattern matches nothing
     - FAIL, the constraints stop with ``capture mask u_core.u_output_arbiter.u_hold_synchronizer matches 0 first-stage flops, fewer than its width of 4``

Not checked
===========

Sign-off's SPEF carries no or partial parasitics on 24 nets, among them the ``word_clk`` and ``out_clk`` trunk nets that come apart at buffer pins, so the roots' arrivals and these skews are partly unextracted.
No pattern generator was run, so the masks were not applied to real patterns, and no capture cycle was simulated.
The remaining sign-off checks were not run with the capture mode, and ``runs/signoff.csv`` holds no capture figures yet.
