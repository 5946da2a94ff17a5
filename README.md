# Mookaite-DES

Mookaite-DES is a four-link coax camera deserializer on one IHP SG13G2 die.
A mixed-signal front end, kept as a black box, samples each coax four times per bit at 2.0125 Gb/s and hands the core a 70-sample word per link on every edge of its 115 MHz word clock.
The core recovers each link's bits, aligns and decodes frames into RAW12 pixel pairs, buffers 1.6 lines per link in two 512x32 two-port SRAMs, and sends tagged lines on a 32-bit output bus at 100 MHz with a forwarded clock.
It also sends each camera a Manchester back-channel, cancels its echo through the front end's DAC, and has its registers behind a 10 MHz SPI slave.
The chip, `mookaite_chip`, holds the 84-pad ring, the front end and about 30,000 standard cells, and is signed off flat.

<img src="runs/r44_routed.png" width="320" alt="routed mookaite_chip of release 1.2 with seal ring and fill: front end in the north-west corner, SRAM bank with its two logic bands, pads on four sides">

The design is not signed off.
Release 1.2 is commit 891abcb (`VERSION` reads 1.2).
It adds the back-channel done interrupt (`BC_DONE`, `BC_DONE_ENABLE`) and the revision register (`REVISION`) as an all-layer ECO on release 1.1's routed database; no port, pad, clock, mode or memory changes.
`make eco-signoff` from a clean clone of it, with the specification's lock beside it, an empty build folder and an empty home (run R44), rebuilds release 1.1 as the ECO's start, makes the ECO and gives SIGNOFF OPEN: every other check passes, `frozen` included (`levels` has nothing to judge), and the two items left open are the same faults of the command as in release 1.1 (see Status).
`signoff run --release` on that build (R45) fails on those two rows, because a release allows no open row, and `signoff run --record` (R46) gives SIGNOFF OPEN.
The hand-off views come from the ECO's database, each read back (`make eco-handoff`, manifest in `runs/r44_handoff_manifest.txt`).

The changed region, with the new cells marked, is pictured in `runs/r44_eco_region.png`.

Release 1.1 is commit 7764129; `make signoff` from a clean clone of it gave SIGNOFF OPEN with the same two rows (R34), and its sign-off still does so on R34's database (R43).
R44 rebuilt that database, and its routed repair stage printed R34's lines.
Release 1.0 is commit 897bd9a; `make signoff` from a clean clone of it gave SIGNOFF FAIL (run R17).

Release 1.2's RTL, model and bench changes are patches in `eco/backchannel_done/`, applied to a copy of the sources under `build/`; `rtl/`, the flow and the constraints stay as release 1.1 has them, so `make signoff` still builds release 1.1.
The ECO copies the patched netlist's cones of the changed registers into release 1.1's routed database with every start cell locked, sweeps the old cones, joins the twelve new registers to word-clock leaves and the scan chains, routes the changed nets again and repairs over the whole design (specification, Release 1.2 ECO).

| ECO figure | target | measured (R44) |
|---|---|---|
| cells added | at most 1,104 (twice the synthesized estimate of 552) | 699 |
| cells removed | at most 1,104 | 515 |
| cells resized | | 0 |
| cells moved | 0 | 0 |
| nets rerouted | at most 2,760 | 1,991 |
| scan chains | within two flops of each other | 1,208, 1,208, 1,207 and 1,207 flops |

## RTL freeze

The RTL is frozen: `rtl/` is as it was at c3d32c4.
A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless stated, from sign-off's extraction.
All are from R44 (the clean-clone build of release 1.2), unless another run is named; release 1.1's figures from R34 are in the run record of R44, beside them.

| target | specification | measured (R44) |
|---|---|---|
| word clock | 115 MHz (8.695 ns) | setup +0.227 ns slow in func, +2.186 ns typical, +3.017 ns fast |
| hold | no negative slack | func +0.144 ns slow, +0.051 ns fast; shift and capture +0.055 ns fast; bus outputs pass |
| shift mode (scan_clk 40 ns) | no negative slack | setup +3.171 ns, hold +0.055 ns at fast |
| capture mode | no negative slack outside the synchronizer masks | setup +3.171 ns, hold +0.055 ns at fast (sign-off); 0 unmasked misses (own check) |
| output throughput | at least 147 Mpixel/s | 172.1 Mpixel/s (bench run `workload`) |
| size | about 30,000 cells | 30,560 logic cells, 667,117 um2 of placed cells |
| die | pad-limited square | 2,590 x 2,590 um, 6,708,100 um2; utilization over the L 51.9% at the start |
| word-clock insertion and skew | at most 2.7 ns and 0.6 ns (budgets 2.4 and 0.4) | 2.357 ns and 0.336 ns, derated spread 0.564 ns: within the budgets |
| output bus lag | 1.0 to 5.5 ns at both corners, registers within 150 ps | 3.454 to 4.175 ns slow, 1.288 to 1.766 ns fast; registers within 0.113 ns |
| static IR drop | at most 3% per rail, at the front end too | 1.33% VDD, 1.25% VSS, both at the front end |
| power | | 242.3 mW on the workload at the typical corner |
| DRC | clean, with density | clean: no marker, density included; every window over the front end at 25% or more with the front end counted as empty (R31, R44) |
| LVS | clean | clean: 330,278 instances, 39,942 nets, 64 ports |
| routing | no open, Metal1 to Metal5 | 0 open nets, 0 router violations, 0 antenna violations; no signal wire above Metal5 |
| coverage | 90% of lines and branches | 98.7% of lines, 97.4% of branches |
| mutants | 85% of 30, 70% of 20 in control logic | 96.7% (29 of 30), control 100%; the one survivor adds only an SRAM read whose data no output uses |

## Status

Closed: the RTL and its benches on RTL and netlists, coverage and mutants, equivalence, structure and crossings, placement, macros, power grid, power and IR drop, DRC with density, LVS, routing opens and rules, antennas, slew and load, clock-pin slew, setup and hold in func, shift and capture at every corner, the output bus lag and spread, the constraints of all three modes, the four-state reset simulation, scan shift through four chains, the capture masks, the planted faults, the word clock's insertion and skew within their budgets on sign-off's extraction, the hand-off views with their read-back checks and the pad list, and for release 1.2 the frozen check against release 1.1 with its except list and the ECO's targets.

Open: the four rows of `signoff/pending`, two for each release's configuration; the design is not signed off while they stand, since only SIGNOFF PASS is.
Each is a fault of the command, with the project's own check that stands in, and each was tried again with `signoff` 1.6d in R40 and R44:

- `routing:top_layer` (`mookaite_chip` and `mookaite_chip_eco`): the check counts the 60 port nets, which reach TopMetal2 only at the kit's bond pads, as signal routing above Metal5; the floorplan check shows every signal and clock wire on Metal1 to Metal5.
- `parasitics` (`mookaite_chip` and `mookaite_chip_eco`): the check counts the 12 analog nets, which have no timing, as loaded nets without parasitics, because the analog supplies are special wiring, which the extraction does not carry. The coax inputs are no longer read as partial (R40). The flow's read-back of the analog wires and LVS stand in.

Weaknesses that stay:

- Release 1.1's database holds no spare cells, so a metal-only change is not possible on it; release 1.2 changes every layer up to Metal5 and keeps TopMetal1 and TopMetal2.
- The front end's abstract still declares its analog supplies as signal inputs (R33).
- The word clock reaches its budgets only at the routed repair stage, because the tree steps before routing balance on estimates that are 0.10 to 0.27 ns off by tap.
- The extraction gives the coax wires a minimum-width resistance, about 17 times the kit's sheet figure for their width.
- The mutant that survives (an SRAM read whose data no output uses) survives on release 1.2's bench too.
- `make unit` runs release 1.1's unit benches and `make eco-unit` the patched ones; the ECO's hold-buffer step repeats the one in the routed repair stage, whose script stays as release 1.1 has it.

## Use

The test command, which CI runs, is `make test`.
It runs the front end's view check, the unit benches, the four-state reset simulation on the RTL, sign-off's lock, design, rebuilt, bench, mutants and coverage checks, release 1.2's unit benches and sign-off's bench on its patched sources, the flow through detailed placement with its gates, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation through every chain (12 to 27 minutes on 8 cores; 855 s in the dry run R47).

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
| `make eco-unit`, `make eco-bench`, `make eco-verify` | release 1.2's patched sources: unit benches; sign-off's bench; bench, mutants and coverage |
| `make eco-build` | release 1.1's routed database, then the ECO's synthesis, edit, repair, finishing stages and sealed GDS under `build/flow/results/ihp-sg13g2/mookaite_chip/backchannel_done/` |
| `make eco-signoff` | the ECO's build, a full sign-off run of `signoff/mookaite_chip_eco.toml` and the project's own checks of the ECO's database |
| `make eco-handoff`, `make eco-picture` | release 1.2's hand-off views in `build/handoff_eco/`, each read back; pictures of its die and of the changed region |
| `make eco-except` | the frozen check's except list, written from the edit's log |

The tools it needs are installed on the machine: `signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and is never committed.

## Documents

The specification (`doc/specification.rst`) gives the design, its algorithms, floorplan and clocking.
The interface (`doc/interface.rst`) gives the ports and registers.
The design review results (`doc/design_review.rst`) list the plan's faults and what covers each.
`runs/runs.rst` has the table of runs, with a record of each.
