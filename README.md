# Mookaite-DES

Mookaite-DES is a four-link coax camera deserializer on one IHP SG13G2 die.
A mixed-signal front end, kept as a black box, samples each coax four times per bit at 2.0125 Gb/s and hands the core a 70-sample word per link on every edge of its 115 MHz word clock.
The core recovers each link's bits, aligns and decodes frames into RAW12 pixel pairs, buffers 1.6 lines per link in two 512x32 two-port SRAMs, and sends tagged lines on a 32-bit output bus at 100 MHz with a forwarded clock.
It also sends each camera a Manchester back-channel, cancels its echo through the front end's DAC, and has its registers behind a 10 MHz SPI slave.
The chip, `mookaite_chip`, holds the 84-pad ring, the front end and about 30,000 standard cells, and is signed off flat.

<img src="runs/r03_placed.png" width="320" alt="placed mookaite_chip: front end in the north-west corner, SRAM bank south-east, CDR cells in orange">

The design is not signed off.
It has been synthesized and placed on the designed floorplan with scan chains (run R03 and CI), and a trial build without chains has been taken through the clock trees and routing to a sealed, filled GDS (runs R05 and R06), where setup still misses by 0.81 ns at the slow corner.
DRC, LVS and the full sign-off run on a routed database are still to come.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless stated.
Each names the run in `runs/` that gave it and the commit it ran on.

| target | specification | measured | run, commit |
|---|---|---|---|
| word clock | 115 MHz (8.695 ns) | worst setup slack +0.537 ns after placement, ideal clocks, scan flops, OCV and uncertainty in | R03, 675ed4c |
| placed setup slack | no worse than -0.43 ns | +0.537 ns, TNS 0 | R03, 675ed4c |
| output throughput | at least 147 Mpixel/s | 172.1 Mpixel/s (the cameras' offered load, bench run `workload`) | R02, 675ed4c |
| size | about 30,000 cells | 30,528 logic cells with 11 echo taps | R03, 675ed4c |
| starting utilization over the L | 52% | 51.9% (55.2% placed) | R03, 675ed4c |
| front end's sample timing | 3.5 ns input, 3.9 ns output | in the views at every corner; a sample path is timed from `u_frontend/word_clk` with 3.675 ns (3.5 ns and the 5% derate) | R03, 675ed4c |
| coverage | 90% of lines and branches | 98.0% of lines, 95.9% of branches | full sign-off run on the placed build, dc8f738 |
| mutants | 85% of 30, 70% of 20 in control logic | 93% (28 of 30), control 100% (20 of 20) | R02, this landing |
| word-clock insertion and skew | at most 2.7 ns and 0.6 ns (budgets 2.4 and 0.4) | 2.543 ns and 0.440 ns at slow, trial route without chains | R06, c3d32c4 |
| output bus lag | 1.0 to 5.5 ns at both corners | 3.32 to 3.76 ns at slow, 1.23 to 1.63 ns at fast, trial route | R06, c3d32c4 |
| routed setup and hold | no negative slack at slow and fast | setup -0.807 ns at slow (+2.939 at fast), hold -0.059 ns at slow and -0.012 ns at fast, trial route: open | R06, c3d32c4 |
| static IR drop | at most 3% per rail | 1.87% by the flow's own estimate on the trial route; sign-off's check not run | R06, c3d32c4 |
| DRC and LVS | clean | 0 router violations and 0 antenna nets on the trial route; the kit's decks not run | R06, c3d32c4 |

## Status

Closed: the full RTL with every unit and all eight SRAMs, its eleven-run bench (`signoff run --only lock,design,bench,mutants` passes), unit benches for every unit, the front end's views, constraints for `func` and `shift`, and the flow through detailed placement on the designed floorplan with four scan chains.
Open, each with its figure in `signoff/pending`: setup and hold after the tree, the trunk's routing layers, GatPoly density, DRC, LVS and the full sign-off run.
The RTL is not frozen.

## Use

The test command, which CI runs, is `make test`.
It runs the front end's view check, the unit benches, the four-state reset simulation on the RTL, sign-off's lock, design, bench and mutants checks, the flow through detailed placement with its gates, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation through every chain (about 20 minutes on 8 cores).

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
| `make signoff` | the whole flow and a full sign-off run |

The tools it needs are installed on the machine: `signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and is never committed.

## Documents

The specification (`doc/specification.rst`) gives the design, its algorithms, floorplan and clocking.
The interface (`doc/interface.rst`) gives the ports and registers.
The design review results (`doc/design_review.rst`) list the plan's faults and what covers each.
`runs/runs.rst` has the table of runs, with a record of each.
