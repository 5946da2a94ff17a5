=========================================
R65: where the workload power goes
=========================================

R65 is ``make signoff`` in a clean clone of e076503, the start of revision 3.0, with no power change (fast-forwarded to cc16d07 before its sign-off run, see ``runs/r65_release_build.rst``).
Its sign-off measured the bench's workload run (``test=workload``, 248,291.52 ns) on the final netlist at the typical corner, and the power check passed:

.. code-block:: text

   pass annotated 100 % (at least 95), of 134923 pins
   pass total 241.1 mW on the run test=workload, mode func, corner typ_1p20V_25C
   note activity comes from a run without cell delays, so glitch power is left out
   note the power of coax_frontend is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

``make power-record POWER_RUN=R65``, with ``POWER_SIGNOFF`` and ``POWER_RESULTS`` set to the clone's ``build/signoff/mookaite_chip`` and ``build/flow/results/ihp-sg13g2/mookaite_chip/base``, read them in place and grouped every one of the 325,452 instances of ``power/instances.tsv``.
The groups add up to ``power_mw`` with a difference of 0.000000 mW.
Every figure below is R65's, from that command, unless a table says otherwise.

Sign-off's figures
==================

.. list-table::
   :header-rows: 1

   * - figure (R65)
     - mW
   * - ``power_mw``
     - 241.146
   * - ``internal_power_mw`` / ``switching_power_mw`` / ``leakage_power_mw``
     - 58.535 / 134.599 / 24.012
   * - ``pad_power_mw``
     - 122.945
   * - ``macro_power_mw``
     - 48.441
   * - ``combinational_power_mw``
     - 34.019
   * - ``sequential_power_mw``
     - 29.143
   * - ``clock_power_mw``
     - 6.598
   * - ``workload_energy_nj``
     - 59,874.5 nJ over 248,291.52 ns

Power by group
==============

.. list-table:: Power by group (R65)
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - analog pads (``coax_in``, ``avdd``, ``avss``, with their bond pads)
     - 24
     - 98.010
     - 40.6%
   * - front end (24.000 leakage from its own Liberty view, 24.000 from ``power.macro_mw``, 0.150 switching)
     - 1
     - 48.150
     - 20.0%
   * - four links
     - 26,884
     - 32.184
     - 13.3%
   * - ``word_clk`` tree
     - 1,458
     - 25.630
     - 10.6%
   * - output bus pads (``out_data``, ``out_valid``, ``out_fwd_clk``)
     - 68
     - 24.893
     - 10.3%
   * - ``out_clk`` tree
     - 530
     - 6.582
     - 2.7%
   * - line readers (four)
     - 2,089
     - 2.289
     - 0.9%
   * - register file
     - 2,444
     - 1.881
     - 0.8%
   * - output arbiter and bus output registers
     - 706
     - 0.655
     - 0.3%
   * - ring reset control, with the link clear and hold buffers that it drives
     - 738
     - 0.343
     - 0.1%
   * - SRAMs (eight macros)
     - 8
     - 0.292
     - 0.1%
   * - clock pads (``ref_clk``, ``out_clk``), core resets and interrupt, scan and test-mode distribution, lock-up latches, ``spi_sck`` tree, SPI slave and pads
     - 1,165
     - 0.237
     - 0.1%
   * - spare islands, revision ties, SRAM pin ties, reset distribution, other I/O and supply pads, pad ring, fill, decap and antenna cells
     - 289,337
     - 0.000
     - 0.0%

.. list-table:: Links by unit, mW (R65)
   :header-rows: 1

   * - unit
     - link 0
     - link 1
     - link 2
     - link 3
     - cells
     - total
   * - input register
     - 0.646
     - 0.656
     - 0.790
     - 0.654
     - 568
     - 2.746
   * - edge vote
     - 0.464
     - 0.465
     - 0.478
     - 0.475
     - 2,147
     - 1.882
   * - phase loop
     - 0.180
     - 0.209
     - 0.156
     - 0.202
     - 1,396
     - 0.748
   * - bit picker
     - 1.451
     - 1.488
     - 1.493
     - 1.528
     - 1,929
     - 5.961
   * - gearbox
     - 1.142
     - 1.138
     - 1.146
     - 1.350
     - 3,389
     - 4.776
   * - frame decoder
     - 0.438
     - 0.421
     - 0.447
     - 0.606
     - 1,686
     - 1.911
   * - line writer
     - 0.800
     - 0.808
     - 0.776
     - 0.810
     - 4,289
     - 3.193
   * - back-channel framer
     - 0.148
     - 0.155
     - 0.152
     - 0.155
     - 548
     - 0.610
   * - echo canceller
     - 2.522
     - 2.552
     - 2.654
     - 2.589
     - 10,908
     - 10.317
   * - loss-of-lock delay
     - 0.010
     - 0.010
     - 0.010
     - 0.010
     - 24
     - 0.040
   * - link
     - 7.801
     - 7.901
     - 8.103
     - 8.378
     - 26,884
     - 32.184

Registers, pads, SRAMs and the front end are grouped by name, and clock-tree cells by the clock net that they carry.
The netlist's logic cells have no hierarchical names, so each is grouped by connection, in this order: 808 cells whose every load is a reset pin and 827 whose every load is a scan or test pin; 3,097 buffers and inverters by the named cell that drives them through buffers; 25,148 by the nearest registers that they feed on a data pin; and 32 by the cells that drive them.
Only 26 of the logic cells feed registers of more than one group at the same depth, and these were counted with the commonest.

Clock trees
===========

.. list-table:: ``word_clk`` tree by kind (R65)
   :header-rows: 1

   * - kind
     - cells
     - internal mW
     - switching mW
     - total mW
   * - trunk buffers (``sg13g2_buf_16``)
     - 15
     - 0.252
     - 0.206
     - 0.458
   * - taps (``sg13g2_buf_8``)
     - 15
     - 0.127
     - 0.093
     - 0.221
   * - tap padding buffers (``sg13g2_buf_2``)
     - 129
     - 0.286
     - 0.108
     - 0.393
   * - tap padding delay cells (``sg13g2_dlygate4sd3_1``)
     - 11
     - 0.053
     - 0.007
     - 0.060
   * - leaf buffers of the tree builder, with splits (``sg13g2_buf_16``)
     - 958
     - 16.021
     - 7.430
     - 23.453
   * - the tree builder's dummy loads (inverters and buffers of 1 to 16)
     - 321
     - 0.966
     - 0.000
     - 0.966
   * - routed stage's balancing cells (``sg13g2_buf_8``)
     - 4
     - 0.034
     - 0.012
     - 0.046
   * - clock gates of the echo cancellers' weights
     - 4
     - 0.014
     - 0.012
     - 0.026
   * - root clock mux
     - 1
     - 0.003
     - 0.003
     - 0.006
   * - tree
     - 1,458
     - 17.756
     - 7.872
     - 25.630

The ``out_clk`` tree holds 530 cells and 6.582 mW, of which 216 leaf buffers of the tree builder (``sg13g2_buf_16``) draw 4.875 mW, and the ``spi_sck`` tree 32 cells and 0.016 mW.
Sign-off's ``clock_power_mw`` of 6.598 mW is these two trees alone.
Its clock group (``power/clocks.log``) lists 567 instances: the 530 and 32 cells of those trees and five pads and macros, which it counts as pad and macro power, and none of the ``word_clk`` tree, whose 25.630 mW is in ``combinational_power_mw``.

Registers over the workload
===========================

The load shares come from the same bench run on the RTL (``+test=workload +period_ns=17.391``), traced by the command's own top around ``mookaite_tb`` over the whole run, 0 to 248,291.5 ns, which is sign-off's power window (``workload_ns``).
The run has 28,552 ``word_clk``, 24,829 ``out_clk`` and 1,048 ``spi_sck`` rising edges.
A register's load share is the share of its own clock's rising edges after which its value changed.
The gated clocks of the four echo cancellers' weights ran 28,551 cycles each.

.. list-table:: Registers of 8 bits or more by load share (R65 power, RTL trace)
   :header-rows: 1

   * - load share
     - registers
     - flops
     - internal mW
     - total mW
   * - never
     - 28
     - 360
     - 1.803
     - 1.803
   * - under 5%
     - 44
     - 560
     - 2.340
     - 2.342
   * - 5% to 50%
     - 58
     - 1,028
     - 4.785
     - 5.071
   * - 50% and more
     - 93
     - 2,299
     - 15.091
     - 16.627

.. list-table:: Largest register groups, four links or readers together (R65 power, RTL trace)
   :header-rows: 1

   * - register
     - clock
     - flops
     - load share
     - internal mW
   * - ``u_echo_canceller.g_tap[0..10].weight``
     - gated ``word_clk``
     - 616
     - 99.9%
     - 3.521
   * - ``u_cdr.u_bit_picker.window_delayed``
     - ``word_clk``
     - 284
     - 99.9%
     - 2.069
   * - ``u_cdr.sample_word``
     - ``word_clk``
     - 280
     - 99.9%
     - 2.063
   * - ``u_cdr.u_bit_picker.word_delayed``
     - ``word_clk``
     - 276
     - 99.9%
     - 2.023
   * - ``u_echo_canceller.g_group[0..2].sum``
     - ``word_clk``
     - 216
     - 99.9%
     - 1.457
   * - ``u_frame_gearbox.buffer``
     - ``word_clk``
     - 212
     - 99.4%
     - 1.374
   * - ``u_register_file.g_counter[0..15].count``
     - ``word_clk``
     - 256
     - 0.0%
     - 1.284
   * - ``u_frame_gearbox.frame``
     - ``word_clk``
     - 132
     - 47.9%
     - 0.843
   * - ``u_line_writer.ram_data``
     - ``word_clk``
     - 112
     - 9.0%
     - 0.537
   * - ``u_line_reader.data_high`` / ``data_low``
     - ``out_clk``
     - 128 / 128
     - 4.1% / 6.2%
     - 0.504 / 0.500

All 4,954 flops and latches draw 27.145 mW of internal power and 29.143 mW in all, which is ``sequential_power_mw``.
Registers that never load draw 4.99 uW of internal power a flop, which is about what a flop's clock pin alone draws, and that figure times all flops and latches is 24.722 mW.
The instance table does not split a flop's internal power by pin, so this share of the clock pins is an estimate.

SRAMs and the output bus
========================

.. list-table:: SRAM accesses and bus toggles over the workload (RTL trace; R65 power)
   :header-rows: 1

   * - figure
     - value
   * - writes, all eight macros
     - 10,260 (0.3593 a ``word_clk`` cycle), 1,536 to each low and 1,029 to each high macro
   * - reads, all eight macros
     - 10,260 (0.4132 an ``out_clk`` cycle)
   * - reads whose data reaches ``out_data`` (line reader slots, the tag's header read included)
     - 10,260, so no read is lost
   * - SRAM macros' power
     - 0.292 mW
   * - ``out_data`` bit toggles while ``out_valid`` is low
     - 0
   * - ``out_data`` bit toggles while ``out_valid`` is high
     - 122,739
   * - output bus pads' power
     - 24.893 mW (18.971 mW switching)

Analog pads
===========

Each of the twelve ``sg13g2_IOPadAnalog`` pads carries 8.167 mW of switching power, 98.010 mW together, and their nets carry none.
Sign-off annotates the pads' ``pad`` pins, the ports and the front end's pins with 0 toggles, and its extraction holds no parasitics for the twelve nets.
The pads' ``padres`` pins are left open by design, so no annotation reaches them, and in a timing session without clocks, as sign-off's power session is, the timer gives them its default input activity of 1e8 toggles a second.
The Liberty view gives ``padres`` 15 pF on the 3.3 V ``iovdd`` supply, and 0.5 x 15 pF x (3.3 V)^2 x 1e8 /s is 8.167 mW, the pad's whole figure.

.. list-table:: One analog pad (R65, all twelve alike)
   :header-rows: 1

   * - pin
     - net
     - sign-off's annotation
     - timer's activity
     - Liberty load
     - 0.5 C V^2 f
   * - ``pad``
     - ``avdd[0]``
     - 0 toggles/s
     - 1e8 /s (propagated, not used)
     - 0 pF, ``vdd`` 1.2 V
     - 0 mW
   * - ``padres``
     - none
     - none
     - 1e8 /s (default input)
     - 15 pF, ``iovdd`` 3.3 V
     - 8.167 mW

Repairs and sizing
==================

Of the 38,950 synthesized cells, 25,794 are unchanged in the final database, 4,829 became scan flops of the same drive, 42 were sized up and 8,285 are gone (8,272 buffers, 11 delay cells and two tie cells).
At the slow corner, with sign-off's slow extraction and ``constraints/func.sdc``, 36 of the 42 sized-up cells lie on paths with more than 1 ns of setup slack and draw 0.024 mW, and 6 have 0 to 1 ns and draw 0.011 mW.

.. list-table:: Cells that the repairs added (R65)
   :header-rows: 1

   * - name
     - cells
     - mW
   * - ``placeN``
     - 3,538
     - 1.555
   * - ``holdN``
     - 394
     - 0.098
   * - ``wireN``
     - 251
     - 0.244
   * - ``load_slewN``
     - 10
     - 0.022
   * - ``ANTENNA_N``
     - 103
     - 0.000

What was not measured
=====================

The load shares, SRAM accesses and bus toggles come from the RTL run, while sign-off's power comes from the same run on the final netlist, without cell delays in both.
Logic cells are grouped by their connections, so a unit's logic figure is an attribution and not a measured boundary.
The clock-pin share of the flops' internal power is estimated from registers that never load.
The front end's power is its Liberty view's and ``power.macro_mw``'s, and the SRAMs' is the kit's Liberty view's.
