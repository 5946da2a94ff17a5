# Mookaite-DES

Mookaite-DES is a four-link coax camera deserializer on one IHP SG13G2 die.
A mixed-signal front end, kept as a black box, samples each coax four times per bit at 2.0125 Gb/s and hands the core a 70-sample word per link on every edge of its 115 MHz word clock.
The core recovers each link's bits, aligns and decodes frames into RAW12 pixel pairs, buffers 1.6 lines per link in two 512x32 two-port SRAMs, and sends tagged lines on a 32-bit output bus at 100 MHz with a forwarded clock.
It also sends each camera a Manchester back-channel, cancels its echo through the front end's DAC, and has its registers behind a 10 MHz SPI slave.
The chip, `mookaite_chip`, holds the 84-pad ring, the front end and about 30,000 standard cells, and is signed off flat.

<img src="runs/r17_routed.png" width="320" alt="routed mookaite_chip with seal ring and fill: front end in the north-west corner, SRAM bank with its two logic bands, pads on four sides">

The design is not signed off.
Release 1.0 is commit 897bd9a (`VERSION` reads 1.0).
`make signoff` from a clean clone of it rebuilt the die and gave SIGNOFF FAIL (run R17, 2 h 14 min), and `signoff run --release` on the same build gave SIGNOFF FAIL as well, since the release bars allow no open item.
Setup misses by 0.115 ns on one endpoint at the slow corner, capture-mode hold misses on the register file, and a few slew, load, clock-pin slew and antenna items remain; every miss is listed in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen: `rtl/` is as it was at c3d32c4.
A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless stated, from sign-off's extraction.
All are from R17, the release build of 897bd9a.

| target | specification | measured (R17, 897bd9a) |
|---|---|---|
| word clock | 115 MHz (8.695 ns) | setup -0.115 ns at slow in func on one endpoint (link 3's line writer), +2.136 ns typical, +2.984 ns fast: open |
| hold | no negative slack | func +0.134 ns slow, +0.013 ns fast; bus outputs +0.047 ns fast; capture -1.053 ns slow, -0.529 ns fast on the register file: open |
| shift mode (scan_clk 40 ns) | no negative slack | setup +3.088 ns, hold +0.013 ns at fast |
| output throughput | at least 147 Mpixel/s | 172.1 Mpixel/s (bench run `workload`) |
| size | about 30,000 cells | 30,475 logic cells, 661,238 um2 of placed cells |
| die | pad-limited square | 2,590 x 2,590 um, 6,708,100 um2; utilization over the L 51.9% at the start |
| word-clock insertion and skew | at most 2.7 ns and 0.6 ns (budgets 2.4 and 0.4) | 2.338 ns and 0.381 ns, derated spread 0.604 ns |
| output bus lag | 1.0 to 5.5 ns at both corners, registers within 150 ps | 3.448 to 4.187 ns slow, 1.284 to 1.773 ns fast; registers within 0.106 ns |
| static IR drop | at most 3% per rail, at the front end too | 1.34% VDD, 1.26% VSS; 1.47% and 1.45% at the front end's straps |
| power | | 244.3 mW on the workload at the typical corner |
| DRC | clean, with density | six density windows over the front end's black box (a fault of the check, see below) and 12,880 Activ and GatPoly fill tiles off the 5 nm grid (fixed in 49cae4d, not yet signed off): open |
| LVS | clean | clean: 331,605 instances, 39,613 nets, 64 ports |
| routing | no open, Metal1 to Metal5 | 0 open nets, 0 router violations; no signal wire above Metal5 |
| coverage | 90% of lines and branches | 98.7% of lines, 96.8% of branches |
| mutants | 85% of 30, 70% of 20 in control logic | 93% (28 of 30), control 100% |

## Status

Closed: the RTL and its benches on RTL and netlists, coverage and mutants, equivalence, structure and crossings, placement, macros, power grid, power and IR drop, LVS, routing opens and rules, the word clock's insertion and skew, the output bus lag and spread, func and shift hold, the constraints of all three modes, the four-state reset simulation, scan shift through four chains, the planted faults, and the hand-off views with their read-back checks and the pad list (`make handoff`).

Open, each with its figure and run in `signoff/pending`:

- setup at the slow corner, -0.115 ns on link 3's line writer, whose nets still run on both sides of the lower SRAM row;
- hold in capture mode on the register file's registers that load from the SPI request fields, outside the synchronizer masks (also the project's capture timing check);
- slew on 13 pins and load on 28 at the slow corner, and one SRAM output's load at the fast corner;
- clock-pin slew at the typical corner on 287 word_clk leaf pins;
- one antenna net left after the flow's antenna rounds;
- fill tiles off the 5 nm grid, fixed in 49cae4d after the release and not yet signed off.

Five rows are faults of the command, each with the project's own check that stands in:

- `routing:top_layer`: ports reach TopMetal2 only at the kit's bond pads; the floorplan check shows every signal and clock wire on Metal1 to Metal5;
- `drc:rule/AFil.g2`, `M2Fil.h`, `M3Fil.h`: windows over the front end's black box, which the command counts as empty; `scripts/frontend_window_density.py` passes them with the front end's layout at its required 35%;
- `parasitics`: the analog nets are special wiring, which the extraction does not carry, and have no timing; the flow's read-back of the analog wires and the routing check's zero opens stand in.

## Use

The test command, which CI runs, is `make test`.
It runs the front end's view check, the unit benches, the four-state reset simulation on the RTL, sign-off's lock, design, rebuilt, bench, mutants and coverage checks, the flow through detailed placement with its gates, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation through every chain (21 to 27 minutes on 8 cores, R11 and a dry run of ce46fd1).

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
