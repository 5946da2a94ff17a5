# Mookaite-DES

Mookaite-DES is a four-link coax camera deserializer on one IHP SG13G2 die.
A mixed-signal front end, kept as a black box, samples each coax four times per bit at 2.0125 Gb/s and hands the core a 70-sample word per link on every edge of its 115 MHz word clock.
The core recovers each link's bits, aligns and decodes frames into RAW12 pixel pairs, buffers 1.6 lines per link in two 512x32 two-port SRAMs, and sends tagged lines on a 32-bit output bus at 100 MHz with a forwarded clock.
It also sends each camera a Manchester back-channel with a done interrupt, cancels its echo through the front end's DAC, and has its registers behind a 10 MHz SPI slave.
The chip, `mookaite_chip`, holds the 84-pad ring, the front end and about 30,000 standard cells, and is signed off flat.

<img src="runs/r59_routed.png" width="320" alt="routed mookaite_chip of release 2.1 with seal ring and fill: front end in the north-west corner, SRAM bank with its two logic bands, pads on four sides">

Release 2.1 is the first metal-only change of revision 2.0.
It adds `BC_CONTROL` (0x08) with an `AUTO_CLEAR` bit, off at reset, so that an accepted `BC_TX[i]` write clears `BC_DONE[i]` and software needs no clearing write before each control byte, and it sets the metal revision, so that `REVISION` reads 0x0201.
The change uses 23 spare cells of revision 2.0's islands, one of them a scan flop, and routes 70 nets again; every layer below Metal1 and above Metal5, every placed cell and the wiring of every other net are revision 2.0's.
The used spares are marked in `runs/r59_spares.png`.

Revision 2.0 is the all-layer revision under it: release 1.2's back-channel done interrupt in the RTL, sixty islands of spare cells over the core, and a `REVISION` register whose bits each come from a tie-high and a tie-low cell side by side.
Ports, pads, pad order, die, front end, keep-out band, SRAM bank, power grid, clocks, modes, constraints and the locked limits are release 1.1's.

The design is not signed off, because two checks of the command stay open on faults of the command itself (see Status).

## Releases

| release | commit | `REVISION` | how it was built | verdict |
|---|---|---|---|---|
| 2.1 | e433fa6 | 0x0201 | `make signoff` from a clean clone with the lock beside it (R59): revision 2.0 rebuilt and signed off, then the metal-only change on its final database | `mookaite_chip_metal` SIGNOFF OPEN, 31 passed, open only the two rows; `mookaite_chip` SIGNOFF OPEN, 30 passed, open only the same two; `--release` FAIL on the two rows for each (R61); `--record` SIGNOFF OPEN for each (R62) |
| 2.0 | bff9a8d | 0x0200 | `make signoff` from a clean clone with the lock beside it (R49) | SIGNOFF OPEN, 30 passed, open only the two rows; `--release` FAIL on the two rows (R50); `--record` SIGNOFF OPEN (R51) |
| 1.2 | 891abcb | 0x0001 | `make eco-signoff` in a clean clone of 891abcb (R44): release 1.1 rebuilt, then the functional ECO on its routed database | SIGNOFF OPEN, 31 passed, open only the same two rows |
| 1.1 | 7764129 | 0 | `make signoff` from a clean clone (R34) | SIGNOFF OPEN, open only the same two rows |
| 1.0 | 897bd9a | 0 | `make signoff` from a clean clone (R17) | SIGNOFF FAIL |

R59's clone was made of 97278e6 and fast-forwarded to e433fa6, which adds only `VERSION` and release 2.1's rows of `runs/signoff.csv`, during the flow's routing and before either sign-off run; no flow stage reads those two files (`runs/r59_release_build.rst`).
Revision 2.0 builds from bff9a8d with `make signoff`, and main's `make signoff` rebuilds it as release 2.1's start; release 1.2 builds from 891abcb with `make eco-signoff`, in each case with the specification's lock beside the clone.
`eco/` also keeps the scripts of release 1.2's functional ECO, which a later all-layer change can reuse.

## RTL freeze

The RTL is frozen at bff9a8d, revision 2.0: `rtl/` is as it was there, and release 2.1's RTL is `rtl/` with `eco/bc_control/rtl.patch`.
The freeze of release 1.1 was lifted for two changes only: release 1.2's released ECO, applied exactly from its patches (73e1f5a), and the revision-bit wrappers of `REVISION` that the revision 2.0 review's S3 calls for (4acc90e).
A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless stated, from sign-off's extraction, for release 2.1 and its rebuilt start in R59 and for revision 2.0 in R49.
Revision 2.0's figures in R59 equal R49's.

| target | specification | 2.1 (R59) | 2.0 (R49) |
|---|---|---|---|
| setup func slow / typ / fast | no negative slack | +0.560 / +2.113 / +2.916 ns | +0.560 / +2.113 / +2.916 ns |
| hold func slow / typ / fast | no negative slack | +0.041 / +0.075 / +0.033 ns | +0.041 / +0.075 / +0.033 ns |
| shift and capture setup / hold | no negative slack | +3.336 / +0.033 ns | +3.336 / +0.033 ns |
| paths through the change, setup slow / hold fast | no negative slack | +1.096 / +0.164 ns, in all three modes (edit's timing) | none |
| word clock insertion / skew | budgets 2.4 / 0.4 ns | 2.359 / 0.330 ns over 4,090 sinks | 2.359 / 0.330 ns over 4,089 |
| bus lag slow / fast | 1.0 to 5.5 ns, within 150 ps | 3.462-4.133 / 1.285-1.750 ns, 0.109 ns | 3.462-4.133 / 1.285-1.750 ns, 0.109 ns |
| IR drop VDD / VSS | at most 3% | 1.320% / 1.248% (straps 1.456% / 1.433%) | 1.320% / 1.248% (straps 1.456% / 1.433%) |
| throughput | at least 147 Mpixel/s | 172.1 | 172.1 |
| cells added, removed, moved, resized / nets rerouted | 0 / at most 100 | 0 / 70 | not a change |
| logic cells / placed area | about 30,000 | 30,562 of the patched synthesis / 696,082 um2 with spares | 30,574 / 696,082 um2 with spares |
| DRC / LVS / antenna | clean | clean / clean, 324,741 instances, 42,249 nets / clean | clean |
| coverage lines / branches | 90% | 99.2% / 98.0% | 98.7% / 97.4% |
| mutants all / control | 85% / 70% | 96.7% / 100% | 96.7% / 100% |
| power | none | 242.8 mW | 242.8 mW |

## Release 2.1

`eco/bc_control/` holds the change: the RTL, model, bench and unit-bench patches, which `make metal-sources` applies to a copy in `build/metal/bc_control/src`, the design file of that copy, and the change file `change.tcl`, which maps the patched RTL onto spares with the commands of `eco/metal/`.
The patched copy is synthesized with revision 2.0's settings, and `equiv` proves the edited netlist against that synthesis; `rtl`, `bench`, `gatesim`, `mutants`, `coverage` and `crossings` judge release 2.1's own sources.

| figure | release 2.1 |
|---|---|
| spares taken | 23 in 5 islands: 7 NAND2, 6 AND2, 5 NOR2, one each of MUX2, OR2, XOR2, buffer and scan flop (R57 and R59) |
| spares left | 2,617 of 2,640, 119 of the 120 flops |
| new register | `spare_54_flop_0` on leaf `clknet_leaf_68_word_clk_tap_east_2_out`, whose flops arrive within 1 ps of the register file's at the slow corner; chains 1208, 1208, 1207 and 1208 |
| nets routed again / held | 70 / 39,660 with identical wiring |
| rounds | 3, the first two leaving held nets in the way of the change; no antenna or hold round needed |
| cells added, removed, moved, resized | 0, 0, 0, 0 |
| masks changed | Metal1 to Metal5 and Via1 to Via4; the 33 other GDS layers equal revision 2.0's |

The first use of the metal-only scripts, a trial that drove one long net through a spare strong buffer (R52), is recorded in `runs/r52_metal_trial.rst`; release 2.1's change replaced its change file and targets.

Revision 2.0's spare plan: 60 islands (54 on the 200 um pitch, 6 beside the register file, arbiter and link control), 2,640 spare cells including 120 flops, 30,264 um2 (4.5% of release 1.2's placed cells); starting utilization over the L 52.0% without and 52.9% with them; farthest logic cell outside the CDR boxes 128.4 um from an island (bound 150 um) (floorplan check on R49's final database).

## Status

Closed on release 2.1 (R59) and revision 2.0 (R59, as in R49): the RTL and its benches on RTL and netlists, coverage and mutants, equivalence (release 2.1's edited netlist against its patched synthesis), structure and crossings, placement, macros, power grid, power and IR drop, DRC with density, LVS, routing opens and rules, antennas, slew and load, clock-pin slew, setup and hold in func, shift and capture at every corner, the output bus lag and spread, the constraints of all three modes, the frozen start and the goals of the metal-only change, the four-state reset simulation, scan shift through four chains, the capture masks, the planted faults, the word clock's insertion and skew within their budgets on sign-off's extraction, the floorplan check with the spare plan (for release 2.1 in its metal-change mode), and the hand-off views with their read-back checks and the pad list.

Open: the two rows of `signoff/pending` for `mookaite_chip`, and the same two for release 2.1's configuration `mookaite_chip_metal`; the design is not signed off while they stand, since only SIGNOFF PASS is.
Each is a fault of the command, with the project's own check that stands in:

- `routing:top_layer`: the check counts the 60 port nets, which reach TopMetal2 only at the kit's bond pads, as signal routing above Metal5; the floorplan check shows every signal and clock wire on Metal1 to Metal5.
- `parasitics`: the check counts the 12 analog nets, which have no timing, as loaded nets without parasitics, because the analog supplies are special wiring, which the extraction does not carry. The flow's read-back of the analog wires and LVS stand in.

Weaknesses that stay:

- The word clock reaches its budgets only at the routed repair stage, because the tree steps before routing balance on estimates that are 0.10 to 0.27 ns off by tap; in R48 it needed a tap sized up there as well.
- A cell inside a CDR box can lie farther from an island than the 150 um bound, up to the box's longer side and half the pitch (specification, Spare cells), because islands keep out of the CDR loops.
- Release 2.1's change met no antenna violation and no hold endpoint under its margin, so its diode and delay-cell rounds were not exercised on this change; they ran on a test copy before R48 only.
- Two of the change's AND2 gates lie 158 and 189 um from their places, because the island beside the register file holds only two; the setup through the change keeps +1.096 ns at the slow corner (R57, R59).
- The front end's abstract still declares its analog supplies as signal inputs (R33).
- The extraction gives the coax wires a minimum-width resistance, about 17 times the kit's sheet figure for their width.
- The mutant that survives (an SRAM read whose data no output uses) survives on revision 2.0's bench too. Of two other draws of mutants on release 2.1 (`--seed 2` and `--seed 3`), the third catches 25 of 30, under the 85% bar, with survivors in revision 2.0's CDR, gearbox, echo canceller, line writer and ring reset control; one survivor of the second delays `link_clear` by a cycle, a meeting that the bench does not test that sharply.
- The bench's accesses in the first cycle after a reset are exact to the cycle only in the unit bench; at top level they follow the first read of `SOFT_RESET` as 0.
- The equivalence run against release 1.2 (`make revision-equiv`) needs the repository's history back to 891abcb, and CI does not run it.
- Hold has less margin than in release 1.2: +0.041 ns at the slow corner (link 3's line writer into its low SRAM, whose registers the routed word-clock stage's sized-up tap now clocks earlier) against +0.144 ns, and +0.033 ns at the fast corner against +0.051 ns (R49 and R44); release 2.1 leaves both unchanged.

## Use

The test command, which CI runs, is `make test`.
It runs the front end's view check, the unit benches of revision 2.0 and of release 2.1's patched copy, the four-state reset simulation on the RTL, sign-off's bench on revision 2.0's RTL, sign-off's lock, design, rebuilt, bench, mutants and coverage checks on release 2.1's patched copy, the flow through detailed placement with its spare stage and gates, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation through every chain (904 s in the dry run R64 of release 2.1's records, and 1,061 s in R60 beside the release build).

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
| `make signoff` | the whole flow, revision 2.0's sign-off and own checks, then release 2.1's change, sign-off and own checks |
| `make own-checks` | on the final database: reset simulation of the netlist, floorplan check with the routed signal layers, scan shift, clock report on the flow's and on sign-off's extraction, drop at the front end's straps, capture-mode hold against the masks, and the density windows that take in the front end |
| `make risk-report` | the notch, line-buffer and bus paths on sign-off's extraction at both corners |
| `make layout-picture`, `make spare-picture` | pictures of the sealed and filled GDS, and of it with the islands marked |
| `make handoff` | the hand-off views in `build/handoff/`, each read back, with the pad list and its check |
| `make handoff-views`, `make handoff-faults` | the views from an existing final database; the read-back checks run on damaged copies |
| `make metal-sources`, `make metal-unit`, `make metal-bench`, `make metal-verify` | release 2.1's patched copy; its unit benches; its bench; its bench, mutants and coverage |
| `make metal-synth`, `make metal-dry-run` | the patched copy's synthesis with revision 2.0's settings; the change's connections without the route, with each spare logged |
| `make metal-edit`, `make metal-build` | the change in rounds on revision 2.0's final database, timed in every mode at both corners; finishing, seal ring and fill |
| `make metal-signoff` | release 2.1's sign-off, its wiring comparison, its GDS against revision 2.0's below Metal1 and above Metal5, and the own checks in the metal-change mode |
| `make metal-handoff`, `make metal-picture` | release 2.1's hand-off views, each read back; its GDS with the used spares marked |
| `make metal-fault-equiv` | the change without link 3's clear gate, on which `equiv` must fail |

The tools it needs are installed on the machine: `signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and is never committed.

## Documents

The specification (`doc/specification.rst`) gives the design, its algorithms, floorplan, clocking, spare cells and revisions.
The interface (`doc/interface.rst`) gives the ports and registers.
The design review results (`doc/design_review.rst`) list the plan's faults and what covers each.
`runs/runs.rst` has the table of runs, with a record of each.
