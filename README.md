# Mookaite-DES

Mookaite-DES is a four-link coax camera deserializer on one IHP SG13G2 die.
A mixed-signal front end, kept as a black box, samples each coax four times per bit at 2.0125 Gb/s and hands the core a 70-sample word per link on every edge of its 115 MHz word clock.
The core recovers each link's bits, aligns and decodes frames into RAW12 pixel pairs, buffers 1.6 lines per link in two 512x32 two-port SRAMs, and sends tagged lines on a 32-bit output bus at 100 MHz with a forwarded clock.
It also sends each camera a Manchester back-channel with a done interrupt, cancels its echo through the front end's DAC, and has its registers behind a 10 MHz SPI slave.
The chip, `mookaite_chip`, holds the 84-pad ring, the front end and about 30,000 standard cells, and is signed off flat.

<img src="runs/r49_routed.png" width="320" alt="routed mookaite_chip of revision 2.0 with seal ring and fill: front end in the north-west corner, SRAM bank with its two logic bands, pads on four sides">

Revision 2.0 is an all-layer revision that takes release 1.2's back-channel done interrupt into the RTL and is built ready for metal-only changes.
Sixty islands of spare cells lie over the core, and each bit of the `REVISION` register comes from a tie-high and a tie-low cell side by side, so a metal-only change can set the metal revision in bits 7 to 0.
Ports, pads, pad order, die, front end, keep-out band, SRAM bank, power grid, clocks, modes, constraints and the locked limits are release 1.1's.
The islands are marked in `runs/r49_islands.png`.

The design is not signed off, because two checks of the command stay open on faults of the command itself (see Status).

## Releases

| release | commit | `REVISION` | how it was built | verdict |
|---|---|---|---|---|
| 2.0 | bff9a8d | 0x0200 | `make signoff` from a clean clone with the lock beside it (R49) | SIGNOFF OPEN, 30 passed, open only the two rows; `--release` FAIL on the two rows (R50); `--record` SIGNOFF OPEN (R51) |
| 1.2 | 891abcb | 0x0001 | `make eco-signoff` in a clean clone of 891abcb (R44): release 1.1 rebuilt, then the functional ECO on its routed database | SIGNOFF OPEN, 31 passed, open only the same two rows |
| 1.1 | 7764129 | 0 | `make signoff` from a clean clone (R34) | SIGNOFF OPEN, open only the same two rows |
| 1.0 | 897bd9a | 0 | `make signoff` from a clean clone (R17) | SIGNOFF FAIL |

Release 1.2 stays buildable from its own commit: `git checkout 891abcb && make eco-signoff`, with the specification's lock beside the clone.
`main` no longer applies its patches, since revision 2.0 holds the change in `rtl/`; `eco/` keeps the scripts that a later functional ECO can reuse.

## RTL freeze

The RTL is frozen again at bff9a8d, revision 2.0: `rtl/` is as it was there.
The freeze of release 1.1 was lifted for two changes only: release 1.2's released ECO, applied exactly from its patches (73e1f5a), and the revision-bit wrappers of `REVISION` that the revision 2.0 review's S3 calls for (4acc90e).
A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless stated, from sign-off's extraction, for revision 2.0 in R49 and release 1.2 in R44.

| target | specification | 2.0 (R49) | 1.2 (R44) |
|---|---|---|---|
| setup func slow / typ / fast | no negative slack | +0.560 / +2.113 / +2.916 ns | +0.227 / +2.186 / +3.017 ns |
| hold func slow / typ / fast | no negative slack | +0.041 / +0.075 / +0.033 ns | +0.144 / +0.122 / +0.051 ns |
| shift and capture setup / hold | no negative slack | +3.336 / +0.033 ns | +3.171 / +0.055 ns |
| word clock insertion / skew | budgets 2.4 / 0.4 ns | 2.359 / 0.330 ns | 2.357 / 0.336 ns |
| bus lag slow / fast | 1.0 to 5.5 ns, within 150 ps | 3.462-4.133 / 1.285-1.750 ns, 0.109 ns | 3.454-4.175 / 1.288-1.766 ns, 0.113 ns |
| IR drop VDD / VSS | at most 3% | 1.320% / 1.248% (straps 1.456% / 1.433%) | 1.325% / 1.253% |
| throughput | at least 147 Mpixel/s | 172.1 | 172.1 |
| logic cells / placed area | about 30,000 | 30,574 / 696,082 um2 with spares | 30,560 / 667,117 um2 |
| DRC / LVS / antenna | clean | clean / clean / clean | clean |
| coverage lines / branches | 90% | 98.7% / 97.4% | 98.7% / 97.4% |
| mutants all / control | 85% / 70% | 96.7% / 100% | 96.7% / 100% |

## Spare cells

60 islands (54 on the 200 um pitch, 6 beside the register file, arbiter and link control), 2,640 spare cells including 120 flops, 30,264 um2 (4.5% of release 1.2's placed cells); starting utilization over the L 52.0% without and 52.9% with them; farthest logic cell outside the CDR boxes 128.4 um from an island (bound 150 um), and placed utilization over the L 57.9% with the logic cells and 58.9% with the spare cells as well (floorplan check on R49's final database).

The metal-only trial (R52) moved `REVISION` bit 0 to its tie-high cell (0x0200 to 0x0201) and drove a net of at least 300 um through a spare strong buffer on revision 2.0's final database.
It routed 5 nets and held 39,703 with identical wiring, with 0 cells added, removed, resized or moved; frozen (with `base_layers`), antenna, electrical, slack, clocks, DRC and LVS passed, and routing and parasitics failed only on the two faults of the command.
With the trial configuration's own pending rows for those two (R55), both are OPEN, its goals of 0 cells added, removed, moved and resized pass, and its sealed and filled GDS equals revision 2.0's on all 33 layers below Metal1 and above Metal5 (`make metal-base-layers`, seen to fail on an added Activ rectangle).
The record is `runs/r52_metal_trial.rst`.

## Status

Closed: the RTL and its benches on RTL and netlists, coverage and mutants, equivalence, structure and crossings, placement, macros, power grid, power and IR drop, DRC with density, LVS, routing opens and rules, antennas, slew and load, clock-pin slew, setup and hold in func, shift and capture at every corner, the output bus lag and spread, the constraints of all three modes, the four-state reset simulation, scan shift through four chains, the capture masks, the planted faults, the word clock's insertion and skew within their budgets on sign-off's extraction, the floorplan check with the spare plan, and revision 2.0's hand-off views with their read-back checks and the pad list (R54, manifest in `runs/r49_handoff_manifest.txt`).

Open: the two rows of `signoff/pending` for `mookaite_chip`, and the same two for the metal-only trial's configuration; the design is not signed off while they stand, since only SIGNOFF PASS is.
Each is a fault of the command, with the project's own check that stands in, and each was tried again with `signoff` 1.6d in R49 and R54:

- `routing:top_layer`: the check counts the 60 port nets, which reach TopMetal2 only at the kit's bond pads, as signal routing above Metal5; the floorplan check shows every signal and clock wire on Metal1 to Metal5.
- `parasitics`: the check counts the 12 analog nets, which have no timing, as loaded nets without parasitics, because the analog supplies are special wiring, which the extraction does not carry. The flow's read-back of the analog wires and LVS stand in.

Weaknesses that stay:

- The word clock reaches its budgets only at the routed repair stage, because the tree steps before routing balance on estimates that are 0.10 to 0.27 ns off by tap; in R48 it needed a tap sized up there as well.
- A cell inside a CDR box can lie farther from an island than the 150 um bound, up to the box's longer side and half the pitch (specification, Spare cells), because islands keep out of the CDR loops.
- The metal-only scripts have used a spare buffer, a revision bit and, on a test copy, diodes and delay cells; no change has used a spare flop yet, and the trial met no antenna violation, so the diode round ran only from a direct command.
- The front end's abstract still declares its analog supplies as signal inputs (R33).
- The extraction gives the coax wires a minimum-width resistance, about 17 times the kit's sheet figure for their width.
- The mutant that survives (an SRAM read whose data no output uses) survives on revision 2.0's bench too.
- The equivalence run against release 1.2 (`make revision-equiv`) needs the repository's history back to 891abcb, and CI does not run it.
- Hold has less margin than in release 1.2: +0.041 ns at the slow corner (link 3's line writer into its low SRAM, whose registers the routed word-clock stage's sized-up tap now clocks earlier) against +0.144 ns, and +0.033 ns at the fast corner against +0.051 ns (R49 and R44).
- The floorplan check holds revision 2.0's unchanged spare plan: on a metal-only change it reads the new `REVISION` value but fails on every used spare (R55), and has no mode that accepts a change's spares.
- The trial's change met no hold-timed path (the chosen net carries a crossing from `spi_clk` timed by maximum delay only), so its hold round was not exercised; the gate-level bench, `equiv` and `rtl` were not run on the trial, and would need the new `REVISION` value and a netlist of their own.

## Use

The test command, which CI runs, is `make test`.
It runs the front end's view check, the unit benches, the four-state reset simulation on the RTL, sign-off's lock, design, rebuilt, bench, mutants and coverage checks, the flow through detailed placement with its spare stage and gates, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation through every chain (779 s in the dry run R56).

| command | what it does |
|---|---|
| `make test` | everything CI runs |
| `make bench` | sign-off's bench check on the RTL |
| `make unit` | the unit benches in `tests/unit/` |
| `make revision-equiv` | `rtl/` against release 1.2's patched sources: only `REVISION`'s value may differ |
| `make place` | the flow through detailed placement, spare stage included, under `build/flow/` |
| `make floorplan-check` | the project's check of the placed floorplan and the spare plan |
| `make picture` | the placement picture |
| `make scan-check`, `make reset-check` | scan shift through every chain; four-state reset simulation on RTL and netlist |
| `make eco` | the flow through routing and the routed repair stage on the flow's extraction |
| `make sealed-gds` | the flow through routing, the GDS with seal ring and fill |
| `make signoff` | the whole flow, a full sign-off run and the project's own checks of the final database |
| `make own-checks` | on the final database: reset simulation of the netlist, floorplan check with the routed signal layers, scan shift, clock report on the flow's and on sign-off's extraction, drop at the front end's straps, capture-mode hold against the masks, and the density windows that take in the front end |
| `make risk-report` | the notch, line-buffer and bus paths on sign-off's extraction at both corners |
| `make layout-picture`, `make spare-picture` | pictures of the sealed and filled GDS, and of it with the islands marked |
| `make handoff` | the hand-off views in `build/handoff/`, each read back, with the pad list and its check |
| `make handoff-views`, `make handoff-faults` | the views from an existing final database; the read-back checks run on damaged copies |
| `make metal-trial` | the metal-only trial on the final database, its wiring comparison, its GDS against the start's below Metal1 and above Metal5, and its frozen, goals, routing, antenna, timing and decks checks, each with its own output folder |
| `make metal-base-layers`, `make metal-goals` | the trial's GDS layers other than Metal1 to Metal5 and Via1 to Via4 against the start's; its goals with the frozen, size, bench and placement checks |

The tools it needs are installed on the machine: `signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and is never committed.

## Documents

The specification (`doc/specification.rst`) gives the design, its algorithms, floorplan, clocking, spare cells and revisions.
The interface (`doc/interface.rst`) gives the ports and registers.
The design review results (`doc/design_review.rst`) list the plan's faults and what covers each.
`runs/runs.rst` has the table of runs, with a record of each.
