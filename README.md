# Mookaite-DES

Mookaite-DES is a four-link coax camera deserializer on one IHP SG13G2 die.
A mixed-signal front end, kept as a black box, samples each coax four times per bit at 2.0125 Gb/s and hands the core a 70-sample word per link on every edge of its 115 MHz word clock.
The core recovers each link's bits, aligns and decodes frames into RAW12 pixel pairs, buffers 1.6 lines per link in two 512x32 two-port SRAMs, and sends tagged lines on a 32-bit output bus at 100 MHz with a forwarded clock.
It also sends each camera a Manchester back-channel, cancels its echo through the front end's DAC, and has its registers behind a 10 MHz SPI slave.
The chip, `mookaite_chip`, holds the 84-pad ring, the front end and about 30,000 standard cells, and is signed off flat.

<img src="runs/r10_routed.png" width="320" alt="routed mookaite_chip: front end in the north-west corner, SRAM bank with its two logic bands, bus registers along the south and east edges">

The design is not signed off.
The configured build, with four scan chains, hand-built word-clock and `out_clk` trees, routing, seal ring and fill, has had one full sign-off run in both modes (runs R09 and R10).
Setup misses by 2.1 ns at the slow corner on link 3's line writer, 24 nets are open in the layout (the analog nets to the front end and clock trunk nets), and Activ density is short; every miss is listed in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen: `rtl/` is as it was at c3d32c4, and the full sign-off run R10 judged it.
A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless stated.
Each names the run in `runs/` that gave it and the commit it ran on.

| target | specification | measured | run, commit |
|---|---|---|---|
| word clock | 115 MHz (8.695 ns) | setup -2.115 ns at slow in func (104 endpoints), +2.250 ns typical, +3.055 ns fast: open | R10, 8b3042f |
| hold | no negative slack | func -0.013 ns at fast on four bus outputs, +0.052 ns slow; shift +0.014 ns fast: open | R10, 8b3042f |
| shift mode (scan_clk 40 ns) | no negative slack | setup +3.251 ns, hold +0.014 ns at fast | R10, 8b3042f |
| output throughput | at least 147 Mpixel/s | 172.1 Mpixel/s (bench run `workload`) | R10, 8b3042f |
| size | about 30,000 cells | 30,475 logic cells, 656,813 um2 of placed cells | R10, 8b3042f |
| die | pad-limited square | 2,590 x 2,590 um, 6,708,100 um2; utilization over the L 51.9% at the start | R10, 8b3042f |
| word-clock insertion and skew | at most 2.7 ns and 0.6 ns (budgets 2.4 and 0.4) | 2.272 ns and 0.351 ns (derated spread 0.568 ns), by the flow's extraction; the trunks are open in the layout | R10, 8b3042f |
| output bus lag | 1.0 to 5.5 ns at both corners, registers within 150 ps | 3.30 to 4.16 ns slow, 1.23 to 1.80 ns fast; registers within 0.214 ns at slow: open | R10, 8b3042f |
| static IR drop | at most 3% per rail, at the front end too | 1.33% (sign-off), 1.46% at the front end's straps | R10, 8b3042f |
| power | | 242.8 mW on the workload at the typical corner | R10, 8b3042f |
| DRC | clean, with density | density only: Activ 33.40% (35%), windows over the macros' abstracts | R10, 8b3042f |
| LVS | clean | 26 of 27 items; 24 open nets | R10, 8b3042f |
| coverage | 90% of lines and branches | 98.7% of lines, 96.8% of branches | R10, 8b3042f |
| mutants | 85% of 30, 70% of 20 in control logic | 93% (28 of 30), control 100% | R10, 8b3042f |

## Status

Closed: the full RTL, its benches (RTL, synthesized and final netlist), coverage and mutants, equivalence of the final netlist, structure and crossings, placement, macros, power grid, power and IR drop, the constraints of both modes, scan shift through four chains of the final netlist, the four-state reset simulation, and the hand-off views (`make handoff`).
Open, each with its figure in `signoff/pending`: setup at the slow corner and the slews and loads of the same detoured nets, four bus outputs' hold at the fast corner, clock-pin slew in the `out_clk` leaves, the open analog and trunk nets with their Min Area markers, Activ and window density, the strict antenna deck, the bus registers' spread, and an unconstrained capture mode.
Ports reach TopMetal2 at their bond pads, which the routing check's top signal layer of Metal5 counts as a miss; that row states it.

## Use

The test command, which CI runs, is `make test`.
It runs the front end's view check, the unit benches, the four-state reset simulation on the RTL, sign-off's lock, design, rebuilt, bench, mutants and coverage checks, the flow through detailed placement with its gates, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation through every chain (about 24 minutes on 8 cores).

| command | what it does |
|---|---|
| `make test` | everything CI runs |
| `make bench` | sign-off's bench check on the RTL |
| `make unit` | the unit benches in `tests/unit/` |
| `make place` | the flow through detailed placement, under `build/flow/` |
| `make floorplan-check` | the project's check of the placed floorplan |
| `make picture` | the placement picture |
| `make scan-check`, `make reset-check` | scan shift through every chain; four-state reset simulation on RTL and netlist |
| `make sealed-gds` | the flow through routing, the GDS with seal ring and fill |
| `make signoff` | the whole flow, a full sign-off run and the project's own checks of the final database |
| `make own-checks` | reset simulation of the netlist, floorplan check, scan shift and clock report on the final database, and the drop at the front end's straps |
| `make handoff` | the hand-off views in `build/handoff/` |

The tools it needs are installed on the machine: `signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and is never committed.

## Documents

The specification (`doc/specification.rst`) gives the design, its algorithms, floorplan and clocking.
The interface (`doc/interface.rst`) gives the ports and registers.
The design review results (`doc/design_review.rst`) list the plan's faults and what covers each.
`runs/runs.rst` has the table of runs, with a record of each.
