# Mookaite-DES

Mookaite-DES is a four-link coax camera deserializer on one IHP SG13G2 die.
A mixed-signal front end, kept as a black box, samples each coax four times per bit at 2.0125 Gb/s and hands the core a 70-sample word per link on every edge of its 115 MHz word clock.
The core recovers each link's bits, aligns and decodes frames into RAW12 pixel pairs, buffers 1.6 lines per link in two 512x32 two-port SRAMs, and sends tagged lines on a 32-bit output bus at 100 MHz with a forwarded clock.
It also sends each camera a Manchester back-channel with a done interrupt, cancels its echo through the front end's DAC, and has its registers behind a 10 MHz SPI slave.
The chip, `mookaite_chip`, holds the 84-pad ring, the front end and about 30,000 standard cells, and is signed off flat.

<img src="runs/r84_routed.png" width="320" alt="routed mookaite_chip of revision 3.0 (R84) with seal ring and fill: front end in the north-west corner, SRAM bank with its two logic bands, pads on four sides">

Main is revision 3.0, an all-layer revision for lower power, with release 2.1's function and `REVISION` 0x0300.
Its clock trees' leaves are sized to their load by the tree builder's own settings, and 37 RTL clock gates stop 880 flops that seldom load, with the bench of 7cde086 held fixed.
Its first full build (R75) brought the core's own power from 69.76 mW (R65) to 48.31 mW, under the goal of 52.0 mW.
Its third (R84, main's flow) meets every goal of the revision, 48.30 mW of core power and +0.231 ns of slow setup among them, with the routed word clock at 1.899 ns of insertion and 0.219 ns of skew, after the word-clock trunk gained a middle drop down the SRAM bank.
None is a release: in R84 5 of the word clock's 64 taps lie 0.051 to 0.117 ns from the tree stage's estimate, against 0.05 ns allowed, so the clock report fails, and with it the sign-off's check of the two faults planted for that report (see Status).
Ports, pads, pad order, die, front end, SRAM bank, spare islands, clocks, modes, constraints and the locked limits are release 2.1's.

Release 2.1, the released part, is the first metal-only change of revision 2.0: `BC_CONTROL` (0x08) with an `AUTO_CLEAR` bit, made from 23 spare cells, with `REVISION` 0x0201 (R59).

The design is not signed off, because two checks of the command stay open on faults of the command itself (see Status).

## Releases

| release | commit | `REVISION` | how it was built | verdict |
|---|---|---|---|---|
| 3.0, third full build (main's flow, not a release) | 18d4ba4 | 0x0300 | `make signoff` from a clean clone with the lock beside it (R84) | SIGNOFF FAIL, 28 passed, failed `faults` (the clock report fails on the build) and `record`; open only the two rows |
| 3.0, second full build (not a release) | 41f61ea | 0x0300 | `make signoff` from a clean clone with the lock beside it (R78) | SIGNOFF FAIL, 27 passed, failed `goals` (slow setup +0.185 ns), `faults` (the clock report fails on the build) and `record`; open only the two rows |
| 3.0, first full build (not a release) | 24ce4d1 | 0x0300 | `make signoff` from a clean clone with the lock beside it (R75) | SIGNOFF FAIL, 26 passed, failed `electrical` (one trunk node at 11 loads), `goals` (fast hold +0.047 ns), `faults` (the clock report fails on the build) and `record`; open only the two rows |
| 3.0's start with the completed bench (main, not a release) | 7cde086 | 0x0300 | `make signoff` from a clean clone with the lock beside it (R69) | SIGNOFF OPEN, 30 passed, open only the two rows; every layout figure equals R65's |
| 3.0's start (main, not a release) | e076503, fast-forwarded to cc16d07 before its sign-off run | 0x0300 | `make signoff` from a clean clone with the lock beside it (R65) | SIGNOFF FAIL, 29 passed, failed only `record` against revision 2.0's recorded figures, open only the two rows; `--record` SIGNOFF OPEN (R66), whose figures `runs/signoff.csv` now holds |
| 2.1 | e433fa6 | 0x0201 | `make signoff` from a clean clone with the lock beside it (R59): revision 2.0 rebuilt and signed off, then the metal-only change on its final database | `mookaite_chip_metal` SIGNOFF OPEN, 31 passed, open only the two rows; `mookaite_chip` SIGNOFF OPEN, 30 passed, open only the same two; `--release` FAIL on the two rows for each (R61); `--record` SIGNOFF OPEN for each (R62) |
| 2.0 | bff9a8d | 0x0200 | `make signoff` from a clean clone with the lock beside it (R49) | SIGNOFF OPEN, 30 passed, open only the two rows; `--release` FAIL on the two rows (R50); `--record` SIGNOFF OPEN (R51) |
| 1.2 | 891abcb | 0x0001 | `make eco-signoff` in a clean clone of 891abcb (R44): release 1.1 rebuilt, then the functional ECO on its routed database | SIGNOFF OPEN, 31 passed, open only the same two rows |
| 1.1 | 7764129 | 0 | `make signoff` from a clean clone (R34) | SIGNOFF OPEN, open only the same two rows |
| 1.0 | 897bd9a | 0 | `make signoff` from a clean clone (R17) | SIGNOFF FAIL |

R65's clone was fast-forwarded to cc16d07 during the flow's routing, before its sign-off run; that commit changes only the floorplan check's expected `REVISION`, which no flow stage reads (`runs/r65_release_build.rst`).
R59's clone was likewise made of 97278e6 and fast-forwarded to e433fa6, which adds only `VERSION` and release 2.1's rows of `runs/signoff.csv` (`runs/r59_release_build.rst`).
Release 3.0 is not yet built: main's flow is R84's with two changes since, the clock report's cell comparison widened to every cell of the word clock's tree (R85, `runs/r84_release_build.rst`) and the long inner clock nets' drivers sized at the tree stage (R86, `runs/r86_long_net_drivers.rst`), which has run through detailed routing on R84's placement but not through a full build.
Release 2.1 as released builds from e433fa6 with `make signoff`, revision 2.0 from bff9a8d with `make signoff` and release 1.2 from 891abcb with `make eco-signoff`, in each case with the specification's lock beside the clone.
`eco/` keeps the scripts of release 1.2's functional ECO and `eco/metal/` those of release 2.1's metal-only change, with their planted faults, for later changes; release 2.1's patches, change file, configuration and make targets are in e433fa6.

## RTL freeze

The RTL of revision 2.0 (bff9a8d) was frozen, and the freeze was lifted for one reason only: release 2.1's released change, applied exactly from its RTL, model, bench and unit-bench patches (916cd52), with `REVISION` set to 0x0300.
R65's record holds the proof of `rtl/` against release 2.1's patched sources, with only `REVISION`'s bits 0 and 8 differing.
`make revision-equiv` now proves `rtl/` against revision 3.0's start (7cde086), gated registers included (specification, Revisions).
Earlier, release 1.1's freeze was lifted for release 1.2's ECO (73e1f5a) and for the revision-bit wrappers (4acc90e).
A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless stated, from sign-off's extraction, for revision 3.0's third build in R84 (main's flow), its second in R78 and its start in R65, whose layout, timing, power and drop figures R69 repeats; R75's figures are in its record.
Revision 3.0's own goals are in `signoff/mookaite_chip.toml`.

| target | specification or goal | R84 (18d4ba4) | R78 (41f61ea) | 3.0's start (R65) |
|---|---|---|---|---|
| core power, `power_mw - pad_power_mw - macro_power_mw` | at most 52.0 mW | 48.30 mW, met | 48.38 mW | 69.76 mW |
| power, `power_mw` | none | 219.68 mW | 219.77 mW | 241.15 mW |
| setup func slow / typ / fast | at least +0.2 ns slow | +0.231 / +2.122 / +3.112 ns, met | **+0.185** / +2.177 / +3.056 ns | +0.436 / +2.039 / +2.929 ns |
| setup shift and capture slow / typ / fast | none | +3.189 / +3.799 / +4.159 ns | +3.164 / +3.784 / +4.151 ns | |
| hold func slow / typ / fast | at least +0.05 ns slow and fast | +0.234 / +0.151 / +0.080 ns, met | +0.276 / +0.157 / +0.079 ns | +0.024 / - / +0.040 ns |
| hold shift and capture slow / typ / fast | at least +0.05 ns slow and fast | +0.234 / +0.150 / +0.080 ns, met | +0.276 / +0.157 / +0.079 ns | +0.024 / - / +0.040 ns |
| word clock at the tree stage, insertion / skew | at most 2.3 / 0.3 ns | 1.881 / 0.210 ns, met | 2.073 / 0.294 ns | 2.534 / 0.548 ns (R72) |
| word clock routed, insertion / skew / derated spread | 2.4 / 0.4 / 0.6 ns, no tap sized after routing | 1.899 / 0.219 / 0.405 ns, none sized, met | 2.316 / **0.550** / **0.762** ns | 2.326 / 0.328 ns after the routed tap sizing |
| taps within 0.05 ns of the tree-stage estimate | all | **59 of 64**, largest 0.117 ns | **40 of 62**, largest 0.318 ns | 25 of 27 (R72) |
| electrical (fanout 8) | every pin | clean | clean | clean |
| bus lag slow / fast, register spread | -1.0 to 4.5 ns, 150 ps | 3.561-4.446 / 1.325-1.848 ns, 0.079 ns | 3.560-4.352 / 1.325-1.821 ns, 0.079 ns | 3.455-4.232 / 1.287-1.781 ns, 0.088 ns |
| IR drop VDD / VSS | at most 3% | 1.179% / 1.116% | 1.180% / 1.117% | 1.312% / 1.241% |
| throughput | at least 147 Mpixel/s | 172.1 | 172.1 | 172.1 |
| logic cells / placed area | about 30,000 | 29,621 / 650,297 um2 | 29,621 / 651,920 um2 | 30,562 / 693,168 um2 |
| DRC / LVS / antenna | clean | clean / clean, 336,021 instances, 41,011 nets / clean | clean / clean, 335,708 instances, 41,132 nets / clean | clean / clean / clean |
| clock-pin slew, typical | at most 150 ps | 138 ps | 114 ps | 52 ps |
| coverage lines / branches | 90% | 99.4% / 98.6% | 99.4% / 98.6% | 99.2% / 98.0% |
| mutants all / control, four draws | 26 of 30, 14 of 20 each | default 29/20 (R84); the four draws are R74's on the same RTL: 29/20, 29/19, 27/17, 26/20 | default 29/20 | 29/20, 29/20, 27/18, 27/19 (R68) |

The R84 record (`runs/r84_release_build.rst`), the R83 record of the middle drop (`runs/r83_middle_drop.rst`), the R78 record (`runs/r78_release_build.rst`) and the R75 record (`runs/r75_release_build.rst`) have the causes; R73 (`runs/r73_clock_tree_options.rst`) compares the leaf options at the tree stage, and R74 (`runs/r74_gated_rtl.rst`) the gated RTL's checks and mutant draws.

## Power

R75's power record (`runs/r75_power_record.txt`) puts the `word_clk` tree at 10.50 mW (882 leaves of `buf_2` and `buf_8`, 8.20 mW), the `out_clk` tree at 4.21 mW and all flops at 25.81 mW, against R65's figures below; R78's (`runs/r78_power_record.txt`) gives 10.51, 4.25 and 25.81 mW, and R84's (`runs/r84_power_record.txt`) 10.51, 4.24 and 25.81 mW.
The analog pads' 98.0 mW (their open `padres` pins at the timer's default activity) and the front end's 24 mW counted twice (its Liberty leakage and `power.macro_mw`) are not the chip's, and are the same in both.


`make power-record` groups R65's power by unit, clock tree and pad group, and takes register load shares, SRAM accesses and bus toggles from its own trace of the workload run on the RTL (`runs/r65_power_picture.rst`).

| group (R65) | mW | share |
|---|---|---|
| twelve analog pads | 98.010 | 40.6% |
| front end (24.000 from its Liberty view's leakage and 24.000 from sign-off's `power.macro_mw`) | 48.150 | 20.0% |
| four links | 32.184 | 13.3% |
| `word_clk` tree, 1,458 cells | 25.630 | 10.6% |
| output bus pads | 24.893 | 10.3% |
| `out_clk` tree | 6.582 | 2.7% |
| all else | 5.697 | 2.4% |
| total, `power_mw` | 241.146 | |

Each analog pad's 8.167 mW lies on its open `padres` pin, to which the analysis gives the timer's default activity of 1e8 toggles a second, and none on the analog nets themselves.

## Bench

The bench (`tb/`, the model and the front end's model) is complete for revision 3.0's power work, which must not change what it sees.
In every run and every cycle it compares each output that the interface defines: `out_data` and `out_valid` on every `out_clk` cycle, with `out_data` holding the last word sent while `out_valid` is low; `irq` at every `word_clk` edge; `spi_miso` at every bit while `spi_cs_n` is low; and each link's back-channel bit and DAC code at every `word_clk` edge, against a reference that keeps every timing that an SPI access, a frame-sync edge or a link reset allows.
The interface names the cycles that it leaves free, and the bench leaves only those.
Each reset alone (`rst_n`, each link's software reset and the output-path software reset) is met in mid-traffic by an access in its first cycle after the reset ends, exact to the cycle against the model, and by one in the cycle before, which must be refused.

| check (RTL, `signoff run --only`) | bar | result |
|---|---|---|
| runs | at most 12 | 12, all pass |
| coverage lines / branches | 90% | 99.4% / 98.6% |
| mutants, default draw | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 |
| mutants, `--seed 2` | same | 29 of 30, 20 of 20 |
| mutants, `--seed 3` | same | 27 of 30, 18 of 20 |
| mutants, `--seed 4` | same | 27 of 30, 19 of 20 |

Every survivor is listed with the reason that no run of the bench's length reaches it in `runs/r67_mutant_draws.rst`.

## Release 2.1

Release 2.1's change is in e433fa6: `eco/bc_control/` with its patches and change file `change.tcl`, which maps the patched RTL onto spares with the commands of `eco/metal/`, its configuration `signoff/mookaite_chip_metal.toml` and the make targets of `eco/metal.mk`.

| figure | release 2.1 (R59) |
|---|---|
| spares taken | 23 in 5 islands: 7 NAND2, 6 AND2, 5 NOR2, one each of MUX2, OR2, XOR2, buffer and scan flop |
| new register | `spare_54_flop_0` on leaf `clknet_leaf_68_word_clk_tap_east_2_out`; chains 1208, 1208, 1207 and 1208 |
| nets routed again / held | 70 / 39,660 with identical wiring |
| cells added, removed, moved, resized | 0, 0, 0, 0 |
| masks changed | Metal1 to Metal5 and Via1 to Via4; the 33 other GDS layers equal revision 2.0's |

Revision 3.0's spare plan is revision 2.0's: islands on a 200 um pitch and beside the register file, arbiter and link control, 44 cells each, with 59 islands, 2,596 cells and 118 flops placed in R65 (floorplan check on R65's final database, farthest logic cell outside the CDR boxes 123.0 um from an island, bound 150 um).

## Status

R84, revision 3.0's third full build and main's flow but for the clock report's wider cell comparison, passed every check of sign-off but `faults` and `record`, with the command's two faults open: RTL, bench, gate-level simulation, coverage and mutants, equivalence, structure and crossings, placement, macros, electrical, power grid, power and IR drop, DRC with density, LVS, routing, antennas, slack, the constraints of all three modes and every goal of the revision.
Of the own checks it passed the netlist reset simulation, the floorplan check, scan shift through four chains, the drop at the front end's straps, capture-mode timing, the density windows and the tree stage's verdict; the clock report failed.
`make revision-equiv` proves the gated RTL against 7cde086 (20,344 key points, 23 s) and fails on a counter gate without its saturation term (`tests/faults/counter_gate_without_saturation.patch`).
A clock gate's test enable tied low fails the scan shift check (`tests/faults/clock_gate_test_enable_low.tcl`).
The clock report's tree-stage file lists the cell of each of the word clock's own cells (`word_clk_*`) and of each clock gate, and the routed report fails on any that was sized, added or lost since; the planted fault `word_clk_far_tap_sized` sizes the far tap after routing and fails it so on R78's and R84's databases (`word_clk_tap_band0_3` and `word_clk_tap_west_4`), where the earlier fault, which sized only a tap below `sg13g2_buf_16`, left R75's far tap as it was.
The two rows of `signoff/pending` were run again with signoff 1.6d on R78's database (R82) and fail as before.

Open in R84, with what limits each:

- 5 of the word clock's 64 taps lie more than 0.05 ns from the tree stage's estimate: link 1's and link 3's line-writer SRAM-port gates (+0.117 and +0.059 ns at their latest sinks), link 2's and link 0's echo-canceller weight gates (+0.085 and -0.051 ns) and `word_clk_tap_band1_east_1` (+0.051 ns in its mean). The mean difference over all taps is 0.000 ns; the misses sit on a few long inner nets of those gates' trees, 90 to 190 fF of estimated wire driven by `sg13g2_buf_8`, which cross an SRAM row or run in the corridor by the front end's corner and route at 1.28 to 1.64 times their estimated capacitance (0.64 to 1.75 in R75), and on padding chains whose abutting cells get no global-route wire. Every routed budget is met with room (1.899 / 0.219 / 0.405 ns against 2.4 / 0.4 / 0.6 ns).
- Because the clock report fails on the build, the faults `word_clk_tap_late` and `word_clk_far_tap_sized` have no passing baseline, and `faults` fails.
- R86 sized the 11 inner tree buffers whose nets carry over 80 fF of estimated wire up to `sg13g2_buf_16` and routed the tree on R84's placement: 2 taps stay over 0.05 ns (link 0's weight gate -0.053 ns, `word_clk_tap_band0_east_1` +0.082 ns), both from the trunk's own wire (the east arm routed 9 to 19% under its estimate, the middle drop's last two nets 7 and 10% over), at 1.920 / 0.279 / 0.464 ns routed; the sizing's extra 0.05 to 0.06 ns of skew was not traced. R86 stopped at detailed routing, without the route-stage repairs, fill or sign-off.
- `runs/signoff.csv` still holds R65's figures; it is to be recorded from the release build.
- Only the default mutant draw ran on R84; its RTL is R74's, whose four draws stand.
- The two rows of `signoff/pending`, faults of the command, with the project's own check that stands in:
  - `routing:top_layer`: the check counts the 60 port nets, which reach TopMetal2 only at the kit's bond pads, as signal routing above Metal5; the floorplan check shows every signal and clock wire on Metal1 to Metal5.
  - `parasitics`: the check counts the 12 analog nets, which have no timing, as loaded nets without parasitics, because the analog supplies are special wiring, which the extraction does not carry. The flow's read-back of the analog wires and LVS stand in.

Weaknesses that stay:

- Mutant survivors behind the new counter gates (`--seed 3` 92, a clear term of a counter's enable; `--seed 4` 29, a counter never reset) are reached by the register file's unit bench and `make revision-equiv`, not by the locked bench, and the `--seed 4` draw sits on its bar of 26 of 30.
- The tree-stage estimate misreads single long clock nets by up to 64% of their capacitance, and trunk branches over about 1 mm (R78: 0.22 ns estimated against 0.55 ns routed on one wire); R84 hangs no branch over 0.94 mm from its trunk node.
- The sign-off run's `faults` check has not yet judged `word_clk_tap_late` and `word_clk_far_tap_sized` against a passing baseline. `word_clk_far_tap_sized` was seen to fail through the cell comparison on R78's and R84's databases; `word_clk_tap_late` was last seen to fail on its own figure (insertion 4.363 ns) in R72.
- The echo cancellers' weight gates never close during the workload, so they cost their cells and padding there.
- The line readers' pointers and the arbiter's bus data are not gated, because the `out_clk` tree takes no gate.
- A cell inside a CDR box can lie farther from an island than the 150 um bound, up to the box's longer side and half the pitch (specification, Spare cells), because islands keep out of the CDR loops.
- The front end's abstract still declares its analog supplies as signal inputs (R33), and the power analysis gives each analog pad's open `padres` pin the timer's default activity, 98.0 mW of R75's 219.7 mW.
- Sign-off counts the front end's 24 mW twice, from its Liberty view's leakage and from `power.macro_mw`.
- The extraction gives the coax wires a minimum-width resistance, about 17 times the kit's sheet figure for their width.
- `make revision-equiv` needs the repository's history back to 7cde086, so it is not part of CI, which may run on a shallow clone; it proves the RTL with `scan_en` low only, and the registers that it lists as fed by an unproven key point are the structural fan-out of that key point's net.

## Use

The test command, which CI runs, is `make test`.
It runs the front end's view check, the unit benches, the four-state reset simulation on the RTL, sign-off's lock, design, rebuilt, bench, mutants and coverage checks, the flow through detailed placement with its spare stage and gates, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation through every chain (1,053 s in the dry run R88).

| command | what it does |
|---|---|
| `make test` | everything CI runs |
| `make bench` | sign-off's bench check on the RTL |
| `make unit` | the unit benches in `tests/unit/` |
| `make load-shares` | each register's share of clock edges with its RTL load condition true, on the workload run |
| `make revision-equiv` | sequential proof of `rtl/` against 7cde086's, gated registers included, with `scan_en` low |
| `make place` | the flow through detailed placement, spare stage included, under `build/flow/` |
| `make floorplan-check` | the project's check of the placed floorplan and the spare plan |
| `make picture` | the placement picture |
| `make scan-check`, `make reset-check` | scan shift through every chain; four-state reset simulation on RTL and netlist |
| `make clock-estimate` | the flow through the tree stage and the word clock per tap on the tree stage's estimate, judged against 2.3 ns of insertion and 0.3 ns of skew |
| `make eco` | the flow through routing and the routed repair stage on the flow's extraction |
| `make clock-report` | the word clock's taps, insertion, skew and derated spread on the routed database against the tree stage's estimate, and the bus lag |
| `make sealed-gds` | the flow through routing, the GDS with seal ring and fill |
| `make signoff` | the whole flow, sign-off and the own checks |
| `make power-record` | sign-off's power grouped by unit, clock tree and pad group, with register load shares, SRAM accesses and bus toggles from a trace of the workload run (`POWER_SIGNOFF`, `POWER_RESULTS` and `POWER_RUN` name its inputs and run) |
| `make own-checks` | on the final database: reset simulation of the netlist, floorplan check with the routed signal layers, scan shift, the tree stage's verdict, clock report on the flow's and on sign-off's extraction, drop at the front end's straps, capture-mode hold against the masks, and the density windows that take in the front end |
| `make risk-report` | the notch, line-buffer and bus paths on sign-off's extraction at both corners |
| `make layout-picture`, `make spare-picture` | pictures of the sealed and filled GDS, and of it with the islands marked |
| `make handoff` | the hand-off views in `build/handoff/`, each read back, with the pad list and its check |
| `make handoff-views`, `make handoff-faults` | the views from an existing final database; the read-back checks run on damaged copies |

The tools it needs are installed on the machine: `signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every generated file and is never committed.

## Documents

The specification (`doc/specification.rst`) gives the design, its algorithms, floorplan, clocking, spare cells and revisions.
The interface (`doc/interface.rst`) gives the ports and registers.
The design review results (`doc/design_review.rst`) list the plan's faults and what covers each.
`runs/runs.rst` has the table of runs, with a record of each.
