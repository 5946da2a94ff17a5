===============================
R10: full sign-off of R09's GDS
===============================

``signoff run signoff/mookaite_chip.toml --record -j 8`` ran every check in ``func`` and ``shift`` at the slow, typical and fast corners on the database and sealed GDS of R09, at commit 8b3042f, in 39 min.
It wrote ``runs/signoff.csv``.
The verdict is FAIL: what failed is the layout's routing and timing, and the rows of ``signoff/pending`` that the run showed to be passing, which have been removed since.

.. image:: r10_routed.png
   :width: 480
   :alt: routed mookaite_chip: front end in the north-west corner, the SRAM bank with its two logic bands, the bus registers along the south and east edges

What passed
===========

The bench on the RTL (eleven runs), on the synthesized and on the final netlist from three random starts and all ones, coverage (98.7% of lines, 96.8% of branches), mutants (93% of 30, 100% of 20 in control logic), size, equivalence of the final netlist with the synthesized one (with ``scan_en`` at 0), the final netlist against the RTL, structure, crossings, placement, macros, the power grid, antennas by the technology LEF, power and static IR drop, the corners, the constraints' own checks and the goals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,590 x 2,590 um (6,708,100 um2), core 3,638,516 um2
   * - cells
     - 30,475 logic cells, 38,761 placed with buffers, cell area 656,813 um2, utilisation 61.1%
   * - setup slack, func (slow / typical / fast)
     - -2.115 / +2.250 / +3.055 ns
   * - hold slack, func (slow / typical / fast)
     - +0.052 / +0.023 / -0.013 ns
   * - setup slack, shift (slow / typical / fast)
     - +3.251 / +3.904 / +4.271 ns
   * - hold slack, shift (slow / typical / fast)
     - +0.052 / +0.023 / +0.014 ns
   * - power (workload, typical corner)
     - 242.8 mW, of which the pads 122.9 mW and the macros 48.5 mW
   * - static IR drop
     - 1.33% (15.9 mV) on the worse rail
   * - wire
     - 2.10 m, Metal2 0.60, Metal3 0.79, Metal4 0.32, Metal5 0.38, none above

What failed
===========

The worst setup paths start in link 3's line writer, whose gates lie on both sides of the lower SRAM row (around y = 430 um and y = 710 um).
The SRAM obstructs Metal2 to Metal4, so a net between the two sides detours round the row; the worst one is driven by a ``sg13g2_nor2_1`` into 0.27 pF with a 3.4 ns slew.
The global route had estimated these paths at about -0.02 ns, and the extracted parasitics at the slow corner's maximum RC give -2.115 ns.
The same nets break the slew and capacitance limits.

The 24 open nets are the 12 analog nets, which the flow leaves as special nets without any wire between the analog pads and the front end's pins, and word_clk and out_clk trunk nets.
The trunk nets were held to Metal4 and Metal5 in this build (in R06 they were not), and come apart at buffer pins in the extracted layout; they also carry the 19 Min Area markers.
The clock figures of the project's clock report (below) use the flow's own extraction, which joins those pieces.

The DRC markers are density only.
Activ reaches 33.40% of the die against 35%, since the own fill found 25,928 free tiles where the trial had 39,791, and GatPoly reaches 15.91%.
The windows that miss their 25% (AFil.g2 and M1Fil.h to M5Fil.h) lie over the front end and the SRAM bank, whose layouts are abstracts and take no fill.

Sign-off's report, with the rows that only had to be removed from the pending list left out:

.. code-block:: text

   verdict: FAIL
   PASS  lock         2 of 2 items, 0 s
   PASS  design       14 of 14 items, 2 s
   PASS  bench        16 of 16 items, 143 s
   PASS  coverage     3 of 3 items, 416 s
   PASS  mutants      2 of 2 items, 1214 s
   FAIL  gatesim      22 of 23 items, 585 s
   PASS  size         2 of 2 items, 15 s
   FAIL  equiv        6 of 7 items, 72 s
   FAIL  rtl          7 of 8 items, 1220 s
   FAIL  structure    7 of 8 items, 33 s
   FAIL  crossings    11 of 12 items, 178 s
   N/A   frozen       0 of 0 items, 0 s
   FAIL  placement    3 of 4 items, 135 s
   FAIL  macros       11 of 12 items, 419 s
   FAIL  grid         11 of 12 items, 308 s
   OPEN  routing      4 of 8 items, 778 s
         fail opens: 24 of 38864 signal nets open: avdd[0] (u_frontend/avdd[0] on Metal3 at 640.320 2248.100 um does not reach port avdd[0]), avdd[1] (u_frontend/avdd[1] on Metal3 at 385.320 2248.100 um does not reach port avdd[1]
         fail rules/Min_Area/Metal4: 9 in /var/cache/mookaite/build/signoff/mookaite_chip/routing/violations.txt: out_clk_trunk_bus_east_1_out at 2232.000 882.840 um, out_clk_trunk_bus_east_4_out at 2232.480 1695.120 um, out_clk_t
         fail rules/Min_Area/Metal5: 10 in /var/cache/mookaite/build/signoff/mookaite_chip/routing/violations.txt: out_clk_trunk_core_band2_1_out at 1024.320 1293.600 um, out_clk_trunk_core_band2_1_out at 975.840 1293.600 um, out_
         fail top_layer: 60 nets above Metal5: avdd[0] on TopMetal2 at 642.000 2485.000 um, avdd[1] on TopMetal2 at 387.000 2485.000 um, avdd[2] on TopMetal2 at 105.000 2206.000 um, avdd[3] on TopMetal2 at 105.000 1951.000 um, avs
   FAIL  antenna      1 of 2 items, 133 s
   FAIL  power        5 of 6 items, 714 s
   FAIL  ir           2 of 3 items, 948 s
   OPEN  drc          3 of 10 items, 2207 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1295.00, 1295.00) in mookaite_chip
         fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (800.00, 1600.00) in mookaite_chip, (400.00, 2000.00) in mookaite_chip, (800.00, 2000.00) in mookaite_c
         fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1600.00) in mookaite_chip, (800.00, 2000.00) in mookaite_chip
         fail rule/M2Fil.h: 8 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 2000.00) in mookaite_chip, (800.00, 2000.00) in mookaite_chip, (1200.00, 16
         fail rule/M3Fil.h: 4 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1600.00) in mookaite_chip, (800.00, 2000.00) in mookaite_chip, (1200.00, 16
         fail rule/M4Fil.h: 3 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1600.00) in mookaite_chip, (800.00, 2000.00) in mookaite_chip, (1200.00, 16
         fail rule/M5Fil.h: 3 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1600.00) in mookaite_chip, (800.00, 2000.00) in mookaite_chip, (1200.00, 16
   OPEN  lvs          26 of 27 items, 1599 s
         fail opens: 24 opens: word_clk_trunk_east_2_out is in 2 pieces, the smallest with ANTENNA_27/A (1551.12, 2107.35), word_clk_gate_4_pad_50/A (1551.60, 2111.13), word_clk_trunk_east_1_out is in 3 pieces, the smallest with w
   FAIL  corners      12 of 13 items, 241 s
   OPEN  parasitics   0 of 3 items, 232 s
         fail slow_1p08V_125C: 24 of 38816 loaded nets have no or partial parasitics (unrouted or open?): word_clk_trunk_band0_1_out, word_clk_trunk_west_1_out, out_clk_trunk_forward_2_out, word_clk_trunk_east_1_out, word_clk_trun
         fail typ_1p20V_25C: 24 of 38816 loaded nets have no or partial parasitics (unrouted or open?): word_clk_trunk_band0_1_out, word_clk_trunk_west_1_out, out_clk_trunk_forward_2_out, word_clk_trunk_east_1_out, word_clk_trunk_
         fail fast_1p32V_m40C: 24 of 38816 loaded nets have no or partial parasitics (unrouted or open?): word_clk_trunk_band0_1_out, word_clk_trunk_west_1_out, out_clk_trunk_forward_2_out, word_clk_trunk_east_1_out, word_clk_trun
   OPEN  slack        37 of 39 items, 236 s
         fail setup/func/slow_1p08V_125C: -2.1151 ns (at least 0), u_core.u_link3.u_line_writer.line_active$_DFFE_PN0P_/Q to u_core.u_link3.u_line_writer.ram_address[6]$_DFFE_PN0P_/D; 104 of 10088 endpoints miss, by 97.73 ns in al
         fail output_hold/func/fast_1p32V_m40C: -0.012862 ns (at least 0), u_core.out_data[30]$_DFF_PN0_/Q to out_data[30]; 4 of 34 endpoints miss, by 0.01992 ns in all
   OPEN  clocks       7 of 10 items, 354 s
         fail slew/func/typ_1p20V_25C: 375.49 ps (at most 150), u_core.u_output_arbiter.reader[0].u_line_reader.data_low[24]$_DFF_PN0_/CLK; 352 of 4823 pins over
         fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.7063 ns (at most 1.2), u_core.u_spi_slave.miso_shift[15]$_DFF_PP0_/CLK at 1.364, mean 3.07; 1 of 6 port registers over
         fail slew/shift/typ_1p20V_25C: 375.49 ps (at most 150), u_core.u_output_arbiter.reader[0].u_line_reader.data_low[24]$_DFF_PN0_/CLK; 352 of 4823 pins over
   OPEN  electrical   9 of 19 items, 234 s
         fail slew/func/slow_1p08V_125C: 39 pins over; worst _57778_/A 3.796 ns (at most 2.507), _56228_/B 3.796 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 24 pins over; worst place10405/X 351.5 fF (at most 300), place10019/X 340.1 fF (at most 300)
         fail slew/func/typ_1p20V_25C: 6 pins over; worst u_core.u_ram0_high.u_macro/A_DIN[18] 0.6194 ns (at most 0.476), u_core.u_ram0_low.u_macro/A_DIN[18] 0.6186 ns (at most 0.476)
         fail capacitance/func/typ_1p20V_25C: 6 pins over; worst place10405/X 314.4 fF (at most 300), u_core.u_ram1_low.u_macro/B_DOUT[18] 72.17 fF (at most 64)
         fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_core.u_ram0_high.u_macro/A_DIN[18] 0.4662 ns (at most 0.38), u_core.u_ram0_low.u_macro/A_DIN[18] 0.4654 ns (at most 0.38)
         fail slew/shift/slow_1p08V_125C: 39 pins over; worst _57778_/A 3.796 ns (at most 2.507), _56228_/B 3.796 ns (at most 2.507)
         fail capacitance/shift/slow_1p08V_125C: 24 pins over; worst place10405/X 351.5 fF (at most 300), place10019/X 340.1 fF (at most 300)
         fail slew/shift/typ_1p20V_25C: 6 pins over; worst u_core.u_ram0_high.u_macro/A_DIN[18] 0.6194 ns (at most 0.476), u_core.u_ram0_low.u_macro/A_DIN[18] 0.6186 ns (at most 0.476)
         and 2 more
   FAIL  sdc          22 of 23 items, 355 s
   FAIL  constrained  19 of 20 items, 355 s
   FAIL  exceptions   3 of 4 items, 355 s
   PASS  rebuilt      2 of 2 items, 0 s
   N/A   levels       0 of 0 items, 0 s
   PASS  goals        1 of 1 items, 0 s
   ERROR faults       4 of 5 items, 137 s
         error word_clk_tap_late: the command fails without the fault: clock report: FAIL; see /var/cache/mookaite/build/signoff/mookaite_chip/faults/clean-ae84d400.log
   FAIL  record       0 of 1 items, 0 s
   cell_area_um2 = 656812.8
   clock_latency_ns = 4.0574563396501455
   clock_skew_ns = 3.0562830000000005
   core_area_um2 = 3638516.112
   die_area_um2 = 6708100.0
   hold_slack_ns = -0.012862
   ir_drop_mv = 15.92299999999991
   ir_drop_pct = 1.3269166666666592
   placed_cells = 38761
   port_skew_ns = 1.7062708822309764
   power_mw = 242.79105779481583
   router_violations = 19
   setup_slack_ns = -2.115058
   utilisation_pct = 61.06923344579105
   wire_length_um = 2095539.05

The project's own checks
========================

On the same database: the floorplan check (chains, keep-out band, pads, utilization over the L) passed, the scan shift simulation of the final netlist passed through all 4,818 scan flops, and the four-state reset simulation passed on the synthesized netlist.
The static drop at the front end's supply straps, from sign-off's ir files, is 1.46% on VDD and 1.44% on VSS.
The clock report, one corner a session on the flow's extraction:

.. code-block:: text

   slack slow: setup -1.248 ns (tns -39.669 ns), hold 0.028 ns (tns 0.000 ns)
   word_clk slow: 4077 sinks, insertion 2.272 ns, skew 0.351 ns, derated spread 0.568 ns
   word_clk budgets: insertion within 2.4 ns, skew within 0.4 ns
   out_data slow: 33 bus registers clocked within 0.214 ns, 4.185 ns after out_clk; out_fwd_clk pin 4.571 ns; lag 3.304 to 4.162 ns
   clock report slow: FAIL (bus registers spread 0.214 ns over 0.15 ns)
   slack fast: setup 3.004 ns (tns 0.000 ns), hold -0.005 ns (tns -0.005 ns)
   word_clk fast: 4077 sinks, insertion 1.163 ns, skew 0.307 ns, derated spread 0.411 ns
   out_data fast: 33 bus registers clocked within 0.079 ns, 1.842 ns after out_clk; out_fwd_clk pin 1.938 ns; lag 1.230 to 1.795 ns
   clock report fast: PASS

The drop check at the front end's straps was seen to fail on a copy of the trial's ir files with the front end's VDD terminal lowered by 5% (``tests/faults/ir_frontend_high.py``): ``ir front end: FAIL VDD drop 6.557 % above 3 %``.
The strict antenna check was seen to fail on ``tests/faults/antenna_long_wire.py``'s layout, an inverter input on a 300 um Metal2 wire, with 24 markers at a ratio of 620.8.

Because the report fails on this design, the planted late tap (``tests/faults/word_clk_tap_late.tcl``) had no passing check to turn, and sign-off's faults check marks it; the fault was shown failing the report on a copy of the trial database (R08).

After the run, the shift constraints were changed to bound the outputs that carry no scan data (3d0813c), and ``signoff run --only sdc,constrained,exceptions,clocks,slack`` on the same database (R10b) found the shift-mode port skew at ``spi_miso`` cleared and every other figure of those checks unchanged.

Next
====

- Keep each line writer's gates in its own band (placement regions or soft blockages below the bank), and repair with the extracted parasitics before the final stage.
- Draw the analog nets as special wires from the pads' core-side stubs to the front end's pins, and drop the Metal4 and Metal5 range for the clock nets.
- Denser own fill tiles for Activ; smaller leaf clusters under the out_clk core taps for the clock-pin slew.

Strict antenna deck
===================

``scripts/antenna_strict.sh`` on the same GDS took 42 minutes and marked six gates, each once per metal from the first that breaks the ratio up to TopMetal2:

.. code-block:: text

   Ant.b_TopMetal2  ratio 265.5   at (1176.63, 2027.14): fails
   Ant.b_TopMetal2  ratio 269.7   at (1208.09, 1883.40): fails
   Ant.b_TopMetal2  ratio 373.6   at (1273.12, 1948.00): fails
   Ant.b_TopMetal2  ratio 211.0   at (663.52, 1596.22): stands
   Ant.b_TopMetal2  ratio 229.9   at (685.12, 1596.22): fails
   Ant.b_TopMetal2  ratio 202.1   at (717.76, 1592.68): stands
   60 markers, 20 stand at a ratio up to 220, 40 fail

The gates lie by the front end's east and south edges, where the trial's marked gates were the ones that the front end's outputs drive; those nets were not traced here.
A diode beside each gate that the front end drives is the planned repair.

Hand-off
========

``make handoff-views`` wrote the sixteen views from this database in 1 min 29 s, with their manifest (``build/handoff/MANIFEST.txt``); the GDS is 114,449,762 bytes.
