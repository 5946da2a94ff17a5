# Mookaite-DES

Mookaite-DES is a four-link coax camera deserializer on one IHP SG13G2 die.
A mixed-signal front end, kept as a black box, samples each coax four times per bit at 2.0125 Gb/s and hands the core a 70-sample word per link on every edge of its 115 MHz word clock.
The core recovers each link's bits, aligns and decodes frames into RAW12 pixel pairs, buffers 1.6 lines per link in two 512x32 two-port SRAMs, and sends tagged lines on a 32-bit output bus at 100 MHz with a forwarded clock.
It also sends each camera a Manchester back-channel, cancels its echo through the front end's DAC, and has its registers behind a 10 MHz SPI slave.
The chip, `mookaite_chip`, holds the 84-pad ring, the front end and about 30,000 standard cells, and is signed off flat.

<img src="runs/r34_routed.png" width="320" alt="routed mookaite_chip with seal ring and fill: front end in the north-west corner, SRAM bank with its two logic bands, pads on four sides">

The design is not signed off.
Release 1.1 is commit 7764129 (`VERSION` reads 1.1).
`make signoff` from a clean clone of it, from an empty build folder and with an empty home (run R34), gives SIGNOFF OPEN: every check passes in func, shift and capture at the three corners, DRC with density and LVS are clean, the word clock is within its budgets, the project's own checks pass, and the two items left open are faults of the command, each with the project's own check standing in (see Status).
`signoff run --release` on that build (R35) fails on the same two rows, because a release allows no open row, and `signoff run --record` (R36) wrote `runs/signoff.csv`.
Release 1.0 is commit 897bd9a; `make signoff` from a clean clone of it gave SIGNOFF FAIL (run R17).

Since 1.0 the routed repair stage balances the word clock on the routed extraction and repairs the last setup, hold, load and slew misses; the finishing stages depend on content; the fill reaches 25% in every density window over the front end (R31); the coax inputs are extracted from their pad's stub to the front end (R33, R34); and a bench run in test mode catches the mutant on the word-clock mux's test input (R32).
The analog supplies stay signal nets in special wiring, because as supply nets they stopped sign-off's gate-level simulation, power and drop analysis (R33).

## RTL freeze

The RTL is frozen: `rtl/` is as it was at c3d32c4.
A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless stated, from sign-off's extraction.
All are from R34 (the clean-clone build of release 1.1), unless another run is named.

| target | specification | measured (R34) |
|---|---|---|
| word clock | 115 MHz (8.695 ns) | setup +0.232 ns slow in func, +2.192 ns typical, +3.016 ns fast |
| hold | no negative slack | func +0.144 ns slow, +0.051 ns fast; shift and capture +0.055 ns fast; bus outputs pass |
| shift mode (scan_clk 40 ns) | no negative slack | setup +3.181 ns, hold +0.055 ns at fast |
| capture mode | no negative slack outside the synchronizer masks | setup +3.181 ns, hold +0.055 ns at fast (sign-off); 0 unmasked misses (own check) |
| output throughput | at least 147 Mpixel/s | 172.1 Mpixel/s (bench run `workload`) |
| size | about 30,000 cells | 30,475 logic cells, 664,023 um2 of placed cells |
| die | pad-limited square | 2,590 x 2,590 um, 6,708,100 um2; utilization over the L 51.9% at the start |
| word-clock insertion and skew | at most 2.7 ns and 0.6 ns (budgets 2.4 and 0.4) | 2.358 ns and 0.336 ns, derated spread 0.563 ns: within the budgets |
| output bus lag | 1.0 to 5.5 ns at both corners, registers within 150 ps | 3.454 to 4.175 ns slow, 1.288 to 1.766 ns fast; registers within 0.113 ns |
| static IR drop | at most 3% per rail, at the front end too | 1.32% VDD, 1.25% VSS, both at the front end |
| power | | 242.2 mW on the workload at the typical corner |
| DRC | clean, with density | clean: 591 rules with density, no marker; every window over the front end at 25% or more with the front end counted as empty (R31, R34) |
| LVS | clean | clean: 330,952 instances, 39,758 nets, 64 ports |
| routing | no open, Metal1 to Metal5 | 0 open nets, 0 router violations, 0 antenna violations; no signal wire above Metal5 |
| coverage | 90% of lines and branches | 98.7% of lines, 96.8% of branches |
| mutants | 85% of 30, 70% of 20 in control logic | 96.7% (29 of 30, R32 and R34), control 100%; the one survivor adds only an SRAM read whose data no output uses |

## Status

Closed: the RTL and its benches on RTL and netlists, coverage and mutants, equivalence, structure and crossings, placement, macros, power grid, power and IR drop, DRC with density, LVS, routing opens and rules, antennas, slew and load, clock-pin slew, setup and hold in func, shift and capture at every corner, the output bus lag and spread, the constraints of all three modes, the four-state reset simulation, scan shift through four chains, the capture masks, the planted faults, the word clock's insertion and skew within their budgets on sign-off's extraction, a clean-clone `make signoff` of release 1.1 (R34), and the hand-off views with their read-back checks and the pad list (`make handoff` on R34's build).

Open: the two rows below; the design is not signed off while they stand, since only SIGNOFF PASS is.
Both rows of `signoff/pending` are faults of the command, each with the project's own check that stands in, and each was tried again with `signoff` 1.6d in R34 and fails as before:

- `routing:top_layer`: the check counts the 60 port nets, which reach TopMetal2 only at the kit's bond pads, as signal routing above Metal5; the floorplan check shows every signal and clock wire on Metal1 to Metal5.
- `parasitics`: the check counts the 12 analog nets, which have no timing, as loaded nets without full parasitics. The coax inputs' wiring from the pad's stub to the front end is extracted, but their ports lie on the bond pads, which the pad cells join to their stubs inside themselves; the analog supplies are special wiring, which the extraction does not carry. The flow's read-back of the analog wires and LVS stand in.

The three density rows (`drc:rule/AFil.g2`, `M2Fil.h`, `M3Fil.h`) left the list after R31, which showed that legal fill outside the front end brings each of their windows to 25%; sign-off's DRC passes them in R34.

Weaknesses that stay: the front end's abstract still declares its analog supplies as signal inputs (R33); the word clock reaches its budgets only at the routed repair stage, because the tree steps before routing balance on estimates that are 0.10 to 0.27 ns off by tap; the extraction gives the coax wires a minimum-width resistance, about 17 times the kit's sheet figure for their width.

## Use

The test command, which CI runs, is `make test`.
It runs the front end's view check, the unit benches, the four-state reset simulation on the RTL, sign-off's lock, design, rebuilt, bench, mutants and coverage checks, the flow through detailed placement with its gates, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation through every chain (12 to 27 minutes on 8 cores; 708 s in the dry run R37).

| command | what it does |
|---|---|
| `make test` | everything CI runs |
| `make bench` | sign-off's bench check on the RTL |
| `make unit` | the unit benches in `tests/unit/` |
| `make place` | the flow through detailed placement, under `build/flow/` |
| `make floorplan-check` | the project's check of the placed floorplan |
| `make picture` | the placement picture |
| `make scan-check`, `make reset-check` | scan shift through every chain; four-state reset simulation on RTL and netlist |
| `make eco` | the flow through routing and the routed repair stage on the flow's extraction |
| `make sealed-gds` | the flow through routing, the GDS with seal ring and fill |
| `make signoff` | the whole flow, a full sign-off run and the project's own checks of the final database |
| `make own-checks` | on the final database: reset simulation of the netlist, floorplan check with the routed signal layers, scan shift, clock report on the flow's and on sign-off's extraction, drop at the front end's straps, capture-mode hold against the masks, and the density windows that take in the front end |
| `make risk-report` | the notch, line-buffer and bus paths on sign-off's extraction at both corners |
| `make layout-picture` | a picture of the sealed and filled GDS |
| `make handoff` | the hand-off views in `build/handoff/`, each read back, with the pad list and its check |
| `make handoff-views`, `make handoff-faults` | the views from an existing final database; the read-back checks run on damaged copies |

The tools it needs are installed on the machine: `signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and is never committed.

## Documents

The specification (`doc/specification.rst`) gives the design, its algorithms, floorplan and clocking.
The interface (`doc/interface.rst`) gives the ports and registers.
The design review results (`doc/design_review.rst`) list the plan's faults and what covers each.
`runs/runs.rst` has the table of runs, with a record of each.
