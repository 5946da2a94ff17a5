# Mookaite-DES

Mookaite-DES is a four-link coax camera deserializer on one IHP SG13G2 die.
A mixed-signal front end, kept as a black box, samples each coax four times per bit at 2.0125 Gb/s and hands the core a 70-sample word per link on every edge of its 115 MHz word clock.
The core recovers each link's bits, aligns and decodes frames into RAW12 pixel pairs, buffers 1.6 lines per link in two 512x32 two-port SRAMs, and sends tagged lines on a 32-bit output bus at 100 MHz with a forwarded clock.
It also sends each camera a Manchester back-channel with a done interrupt, cancels its echo through the front end's DAC, and has its registers behind a 10 MHz SPI slave.
The chip, `mookaite_chip`, holds the 84-pad ring, the front end and about 30,000 standard cells, and is signed off flat.

<img src="runs/r105_routed.png" width="320" alt="routed mookaite_chip of release 4.0 (R105) with seal ring and fill: front end in the north-west corner, SRAM bank with its two logic bands, pads on four sides">

Main is release 4.0, an all-layer revision with `REVISION` 0x0400.
It is release 3.0 with one more repair: in hunt the gearbox counts a passing frame toward lock only when the 8-bit signature of its data differs from those of the last three passing frames, so a camera whose blanking repeats one, two or three words cannot lock a link at a wrong alignment (specification, Frame gearbox; design review results, F6).
Release 3.0's repairs are a gearbox that cannot lock at a wrong alignment on one repeated blanking word, ring entry counts that hold every entry of the ring, a dropped line's error flag carried to its frame, and frame start on the first line of a frame only; the hand-off's constraints propagate every clock (specification, Frame gearbox, Line buffer, Pointers and crossing; integration notes, Hand-off views).
For power, the clock trees' leaves are sized to their load, and 45 RTL clock gates stop 1,060 flops that seldom load.
Ports, pads, pad order, die, front end, SRAM bank, spare islands, clocks, modes, goals and the locked limits are release 3.0's.

Release 4.0's layout is R105, recorded with `signoff run --record` (`runs/signoff.csv`): SIGNOFF OPEN, 28 passed, with every goal met (41.60 mW of core power, +0.317 ns of slow setup) and three items open on the rows of `signoff/pending`, two of them faults of the sign-off command and one the planted faults of the clock report, which fails on its per-tap estimate (see Status).
The design is not signed off, since sign-off passes only with nothing open.

## Releases

| release | commit | `REVISION` | how it was built | verdict |
|---|---|---|---|---|
| 4.0 | d024fb7, fast-forwarded to cb4af7d before its sign-off run | 0x0400 | `make sealed-gds` from a clean clone with the lock beside it, then `make views-check` and `signoff run --record` on its database (R105) | SIGNOFF OPEN, 28 passed, open `routing`, `parasitics` and `faults`, each on a row of `signoff/pending`; a first sign-off run failed only `rebuilt`, for want of the fresh front-end LEF that `make signoff` writes first |
| 4.0's signatures before the flow's repairs (not a release) | 9617ef3, then the routed repair of 70316fb on its database | 0x0400 | `make signoff` from a clean clone with the lock beside it (R104) | SIGNOFF FAIL, 26 passed, failed `electrical`, `goals` (slow setup +0.166 ns) and `record`; after the routed repair 28 passed, failed only `record`; the tree stage and clock report fail on skew |
| 4.0 with full-data history (not a release) | 6ca19b5, fast-forwarded to c42fa29 and 61e4407 for the tree stage, to 632b23c for the finishing stages and to 8bb53b2 before its sign-off run | 0x0400 | `make signoff` from a clean clone with the lock beside it, resumed in the same build folder after each stop, then `signoff run --record` (R99) | SIGNOFF FAIL, 27 passed, failed `gatesim` (the bench's wire position missed a phase jump at one gate-level seed) and `faults` (the floorplan check fails on utilization and the clock report on its estimate), open only the two rows; `runs/signoff.csv` was not taken from it |
| 3.0 | 3bc7c99, fast-forwarded to 54403eb before its sign-off run and to 1865611 before the recording run | 0x0300 | `make signoff` from a clean clone with the lock beside it (R90), then `signoff run --record` on its database (R91) | R90 SIGNOFF FAIL, 28 passed, failed `faults` (the clock report fails on the build) and `record`; R91 SIGNOFF OPEN, 28 passed, open `routing`, `parasitics` and `faults`, each on a row of `signoff/pending` |
| 3.0's flow before the repairs, with the slow power corner (not a release) | b2d50ef | 0x0300 | `make signoff` from a clean clone with the lock beside it (R89) | SIGNOFF FAIL, 28 passed, failed `faults` (the clock report fails on the build) and `record`; open only the two rows |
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
R90's clone was made of 3bc7c99 and fast-forwarded during its flow to 54403eb, which adds only the reference model, the bench, the unit benches, documents and the core-power goal, and before R91 to 1865611, which adds the pending rows; no file that the flow reads differs (`runs/r90_functional_repairs_build.rst`).
R105's clone was made of d024fb7 and fast-forwarded to cb4af7d before sign-off, which adds only the bench's cases of R103 and run records (`runs/r105_release_build.rst`).
R99's clone was made of 6ca19b5 and fast-forwarded to the flow's repairs of its tree stage and finishing stages, each made after the flow stopped there, and to the bench's repair of the locked front-end model; synthesis, floorplan and placement are those of 6ca19b5, which no later commit changes (`runs/r99_revision_4_build.rst`).
Main builds release 4.0 with `make signoff`, release 3.0 builds from 1865611 with `make signoff`, release 2.1 as released from e433fa6 with `make signoff`, revision 2.0 from bff9a8d with `make signoff` and release 1.2 from 891abcb with `make eco-signoff`, in each case with the specification's lock beside the clone.
`eco/` keeps the scripts of release 1.2's functional ECO, which run at 891abcb (`make eco-signoff`), and `eco/metal/` those of release 2.1's metal-only change, which run at e433fa6, with their planted faults, for later changes; release 2.1's patches, change file, configuration and make targets are in e433fa6. Neither is part of the build or of CI.

## RTL freeze

The RTL of revision 2.0 (bff9a8d) was frozen, and the freeze was first lifted for release 2.1's released change, applied exactly from its RTL, model, bench and unit-bench patches (916cd52), with `REVISION` set to 0x0300.
R65's record holds the proof of `rtl/` against release 2.1's patched sources, with only `REVISION`'s bits 0 and 8 differing.
The freeze was lifted again for revision 3.0's four functional repairs (the gearbox's hunt, the ring entry counts, a dropped line's error and frame start), each with a bench case that fails on the RTL before it (`runs/r90_functional_repairs_build.rst`).
`make revision-equiv` proves the gated RTL as it stood before those repairs (b2d50ef) against revision 3.0's start (7cde086), gated registers included, and runs at b2d50ef (specification, Revisions).
Earlier, release 1.1's freeze was lifted for release 1.2's ECO (73e1f5a) and for the revision-bit wrappers (4acc90e).
The freeze was lifted again for revision 4.0's gearbox repair (6ca19b5), with bench and unit-bench cases that fail on the RTL before it, and once more for its 8-bit signatures (7a03469), which R99's utilization called for; release 4.0 is laid out from that RTL.
A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless stated, from sign-off's extraction, for release 4.0 (R105) and release 3.0 (R90); R104's, R99's, R89's, R84's, R78's and R65's figures are in their records.
The revision's own goals are in `signoff/mookaite_chip.toml`.

| target | specification or goal | release 4.0 (R105) | release 3.0 (R90) |
|---|---|---|---|
| core power, `power_mw - pad_power_mw - macro_power_mw` | at most 42.8 mW at the slow corner (52.0 mW at the typical corner) | 41.60 mW, met | 40.83 mW, met |
| power, `power_mw` | none | 188.91 mW | 188.16 mW |
| setup func slow / typ / fast | at least +0.2 ns slow | +0.317 / +2.143 / +3.014 ns, met | +0.438 / +2.247 / +3.158 ns, met |
| setup shift and capture slow / typ / fast | none | +2.997 / +3.757 / +4.188 ns | +3.180 / +3.839 / +4.212 ns |
| hold func slow / typ / fast | at least +0.05 ns slow and fast | +0.259 / +0.154 / +0.079 ns, met | +0.197 / +0.142 / +0.074 ns, met |
| hold shift and capture slow / typ / fast | at least +0.05 ns slow and fast | +0.259 / +0.154 / +0.081 ns, met | +0.197 / +0.142 / +0.084 ns, met |
| starting utilization over the L | 52% | **52.3%**, at the floorplan check's tolerance of 0.3 points | 52.2% |
| word clock at the tree stage, insertion / skew | at most 2.3 / 0.3 ns | 2.165 / 0.227 ns, met | 1.842 / 0.255 ns, met |
| word clock routed, insertion / skew / derated spread | 2.4 / 0.4 / 0.6 ns, no tap sized after routing | 2.227 / 0.286 / 0.503 ns, none sized, met | 1.875 / 0.269 / 0.453 ns, none sized, met |
| taps within 0.05 ns of the tree-stage estimate | all | **64 of 73**, largest 0.160 ns (`word_clk_tap_band0_east_1`) | **69 of 72**, largest 0.068 ns |
| electrical (fanout 8) | every pin | clean | clean |
| bus lag slow / fast, register spread | -1.0 to 4.5 ns, 150 ps | 3.534-4.364 / 1.317-1.828 ns, 0.130 ns | 3.544-4.233 / 1.312-1.785 ns, 0.141 ns |
| static drop VDD / VSS, at the slow corner | at most 3% | 1.341% / 1.271%; 1.488% / 1.466% at the front end's straps | 1.336% / 1.265%; 1.482% / 1.458% at the front end's straps |
| throughput | at least 147 Mpixel/s | 172.1 | 172.1 |
| logic cells / placed area | about 30,000 | 30,730 / 678,134 um2 | 30,487 / 672,636 um2 |
| DRC / LVS / antenna | clean | clean / clean / clean | clean / clean / clean |
| clock-pin slew, typical | at most 150 ps | 116 ps | 124 ps |
| coverage lines / branches | 90% | 99.5% / 98.4% | 99.5% / 98.4% |
| mutants all / control | 26 of 30, 14 of 20 each | default draw 30/20 (R105); R103's draws `--seed 2` 30/20 and `--seed 3` 28/20 | default 29/20 (R90) |

The R105 record (`runs/r105_release_build.rst`) has release 4.0's build and figures, the R104 record (`runs/r104_signature_build.rst`) the first build of the signature RTL and the repairs of the routed repair and the tree stage that it called for, the R103 record (`runs/r103_mutant_cases.rst`) the bench's cases for the mutant survivors, the R99 record (`runs/r99_revision_4_build.rst`) the gearbox repair, its tests and the full-data layout, the R98 record (`runs/r98_hunt_odds.rst`) the chances of a wrong-alignment lock, the R90 record (`runs/r90_functional_repairs_build.rst`) release 3.0's repairs and build, and R89, R86, R84, R83, R78, R75, R74 and R73 the word clock's and the gated RTL's history.
The hand-off views of release 4.0 are listed with their checksums in `runs/r105_handoff_manifest.txt`, and the risk report's lines in `runs/r105_risk_report_slow.txt` and `runs/r105_risk_report_fast.txt`.

## Power

Sign-off measures power at the slow corner, on the bench's workload run.
`make power-record` groups it by unit, clock tree and pad group, and takes register load shares, SRAM accesses and bus toggles from its own trace of the workload run on the RTL (`runs/r105_power_record.txt`; R65's picture in `runs/r65_power_picture.rst`).

| group (R105, slow corner) | mW | share |
|---|---|---|
| twelve analog pads | 81.000 | 42.9% |
| front end (21.600 from its Liberty view's leakage and 24.000 from sign-off's `power.macro_mw`) | 45.726 | 24.2% |
| four links | 25.523 | 13.5% |
| output bus pads | 20.300 | 10.7% |
| `word_clk` tree, 1,510 cells (965 leaf buffers 7.043 mW) | 9.249 | 4.9% |
| `out_clk` tree, 529 cells | 3.431 | 1.8% |
| all else | 3.685 | 2.0% |
| total, `power_mw` | 188.914 | |

All flops and latches take 21.93 mW.
The `word_clk` tree has 185 cells more than R90's, 70 of them the tree stage's trim, and takes 0.59 mW more.
Each analog pad's 6.750 mW lies on its open `padres` pin, to which the analysis gives the timer's default activity of 1e8 toggles a second, and none on the analog nets themselves; with the front end's 24 mW counted twice, these figures are not the chip's.
R90's power record (`runs/r90_power_record.txt`) gives release 3.0's figures, and R84's (`runs/r84_power_record.txt`) the typical corner's figures of the same flow before revision 3.0's repairs: `word_clk` tree 10.51 mW, `out_clk` tree 4.24 mW and flops 25.81 mW.

## Bench

The bench (`tb/`, the model and the front end's model) follows revision 3.0's functional repairs and revision 4.0's hunt, with a case for each, and its idle words change every cycle, so that a hunting link, which counts only new data toward lock, locks before the camera's first frame.
The frame_lock run sends each link blanking of two or three words from the release of `rst_n`, at a bit phase whose first passing window is the sequence's wrong one, and no link may lock, count or write during it.
It also makes each link hunt 18 times from a loss of lock with a failing frame after two passing ones, at every number of bits held from 36 to 53, with frames after the failure that repeat the signatures of those before it, and the link must lock on exactly the 16th frame after the failure.
The alignment run steps the wire a quarter bit eight times on words without data, and every link's frozen `CDR_FREQ` must then read alike.
In every run and every cycle it compares each output that the interface defines: `out_data` and `out_valid` on every `out_clk` cycle, with `out_data` holding the last word sent while `out_valid` is low; `irq` at every `word_clk` edge; `spi_miso` at every bit while `spi_cs_n` is low; and each link's back-channel bit and DAC code at every `word_clk` edge, against a reference that keeps every timing that an SPI access, a frame-sync edge or a link reset allows.
The interface names the cycles that it leaves free, and the bench leaves only those.
Each reset alone (`rst_n`, each link's software reset and the output-path software reset) is met in mid-traffic by an access in its first cycle after the reset ends, exact to the cycle against the model, and by one in the cycle before, which must be refused.

| check (RTL, `signoff run --only`) | bar | result |
|---|---|---|
| runs | at most 12 | 12, all pass (9.7 s of simulation in R105) |
| coverage lines / branches | 90% | 99.5% / 98.4% (R105, R106) |
| mutants, default draw | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 (R105, R106) |
| mutants, `--seed 2` | same | 30 of 30, 20 of 20 (R103) |
| mutants, `--seed 3` | same | 28 of 30, 20 of 20 (R103) |
| mutants, `--seed 4` | same | 28 of 30, 20 of 20 (R102, on the bench before R103's cases) |

The default draw and coverage are sign-off's in R105 and CI's dry run on main (R106); R103's draws ran on the bench with its new cases with 3 jobs each.
The cases of R103 catch the two control mutants of revision 4.0's gearbox that R102 left (`frame_gearbox.v:132`, one bit of the hunt count's next value inverted, and `frame_gearbox.v:69`, `first_passing` stuck at 0) and R95's survivor in link 2's phase loop (`phase_loop.v:44`).
The survivors left are registers never reset and a gate's test enable that only scan shift exercises; R67's record (`runs/r67_mutant_draws.rst`) explains the first kind.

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

Release 4.0 (R105) passed 28 checks of sign-off and met every goal of the revision, with three items open, each on its row of `signoff/pending`.
Of the own checks it passed the netlist reset simulation, the floorplan check, scan shift through four chains, the tree stage's verdict, the drop at the front end's straps, capture-mode timing and the density windows, and failed the clock report on its per-tap estimate only.
The routed word clock met its budgets on both extractions (2.227 / 0.286 / 0.503 ns at the slow corner on sign-off's), and 9 of its 73 taps lie 0.050 to 0.160 ns later than the tree stage's estimate, all in the lower band's east half and on link 3's SRAM write clocks but two.
R104, the first build of the signature RTL, had failed slew on three one-load nets across SRAM rows, slow setup at +0.166 ns and the word clock's skew (0.395 ns at the tree stage, 0.409 ns routed), which the routed repair's buffer and margin (70316fb) and the tree stage's trim on the clock report's estimate (d024fb7) repaired (`runs/r104_signature_build.rst`).
CI's dry run from a clean clone of 4144251 with an empty home passed in 1,355 s (R106).

Open, each in `signoff/pending` with its figure where sign-off names it:

- `clock_report`: the per-tap estimate (R105: 9 of 73 taps, up to 0.160 ns; R90: 3 of 72 taps).
- `faults:word_clk_tap_late` and `faults:word_clk_far_tap_sized`: no passing baseline while the clock report fails.
- The two rows of the command's faults, with the project's own check that stands in (tried again with signoff 1.6d in R97 and in R105, where they fail as before):
  - `routing:top_layer`: the check counts the 60 port nets, which reach TopMetal2 only at the kit's bond pads, as signal routing above Metal5; the floorplan check shows every signal and clock wire on Metal1 to Metal5.
  - `parasitics`: the check counts the 12 analog nets, which have no timing, as loaded nets without parasitics, because the analog supplies are special wiring, which the extraction does not carry. The flow's read-back of the analog wires and LVS stand in.

The handed-over constraints are written from `constraints/` for the routed design, with every clock propagated and the flow's switches resolved (`scripts/handoff_sdc.tcl`), and each file read alone gives the same constraints as sign-off reads (integration notes, Hand-off views).
A clock gate's test enable tied low fails the scan shift check (`tests/faults/clock_gate_test_enable_low.tcl`).
The clock report's tree-stage file lists the cell of each of the word clock's own cells and of each clock gate, and the routed report fails on any that was sized, added or lost since.

Weaknesses that stay:

- A camera that repeats one, two or three words never locks its link, so the first frame after a reset or a loss of lock is lost when the camera starts streaming from such blanking (specification, Frame gearbox).
- Blanking of four or more words can still lock a link at a wrong alignment, about one random sequence of four words in 30 million, and blanking that carries a counter far more often, 8.8e-4 of link-ups for a 2-bit counter in the lowest pixel bit (R98, with the full data; signatures only lower these figures). A count of recent data cannot tell such cycles from a camera's data.
- Two frames with different data share a signature once in 256, which holds one of them back from the count; a flat test pattern whose frame, line and blank words share signatures locks only at the frame's edges.
- The frame_lock run's repeated-blanking case reaches the sequence's wrong window first only while the bench's wire position equals the front end's model's, which no port shows; it was compared with the model's own position at two seeds outside the bench, and the case's old-gearbox failure shows the links locking, not where.
- Release 4.0's starting utilization over the L is 52.3%, at the floorplan check's tolerance of 0.3 points over the requirements' 52%, because the outline is held from the first synthesis (51.9%) while the RTL has grown; more logic needs a larger core.
- The placer puts link 3's line writer and frame decoder on both sides of the lower SRAM row (R104: 98 and 35 cells in the lower band, 68 and 24 south of the row), and the slowest paths (+0.317 ns in R105) and the nets that the routed repair buffers for slew run across it.
- The tree stage's trim pads on one fresh global route, and a net that crosses an SRAM row can route with half or twice the wire in another (R104: 50 against 122 fF), so the tree stage's skew is only as good as that route; the lower band's east half still routes up to 0.16 ns later than its estimate.
- The bench's idle words change every cycle, where R84's bench held them constant, so the workload's power and the load shares of the specification's gating table come from different stimuli; the share of the gearbox's signature registers (0.06%) is an estimate.
- The bus registers' clock spread is 0.130 ns against 0.150 ns (R105; R84: 0.079 ns).
- The mutant draws leave registers never reset and a gate's test enable at its SCE pin alive (R95, R103); the bench's quarter-bit steps catch link 2's phase-loop mutant in 4 to 6 of 8 steps, so a change of starting phase could let it pass.
- After a loss of lock the specification (Line buffer) and the line writer wait for frame valid low before a frame starts, while the reference model starts a frame at the first word with frame valid; no bench case relocks inside a frame, so the two are never compared (R103).
- On R99's placement the tree stage's estimate rose by 0.143 ns between two leaf passes with 41 cells added, which was not traced; R104's databases showed that the global route of a net across an SRAM row changes between the stage's steps (50 against 122 fF), which may explain it.
- The tree-stage estimate misreads single long clock nets by up to 64% of their capacitance, and trunk branches over about 1 mm (R78: 0.22 ns estimated against 0.55 ns routed on one wire).
- The echo cancellers' weight gates never close during the workload, so they cost their cells and padding there.
- The line readers' pointers and the arbiter's bus data are not gated, because the `out_clk` tree takes no gate.
- A cell inside a CDR box can lie farther from an island than the 150 um bound, up to the box's longer side and half the pitch (specification, Spare cells), because islands keep out of the CDR loops.
- The front end's abstract still declares its analog supplies as signal inputs (R33), and the power analysis gives each analog pad's open `padres` pin the timer's default activity (81.0 mW of R90's 188.2 mW on the coax and analog supply pads).
- Sign-off counts the front end's 24 mW twice, from its Liberty view's leakage (21.6 mW at the slow corner) and from `power.macro_mw`.
- The extraction gives the coax wires a minimum-width resistance, about 17 times the kit's sheet figure for their width.
- `make revision-equiv` runs at b2d50ef, before the functional repairs, and needs the repository's history back to 7cde086, so it is not part of CI; it proves the RTL with `scan_en` low only.

## Use

The test command, which CI runs, is `make test`.
It runs the front end's view check, the unit benches, the four-state reset simulation on the RTL, sign-off's lock, design, rebuilt, bench, mutants and coverage checks, the flow through detailed placement with its spare stage and gates, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation through every chain (1,355 s in the dry run R106).

| command | what it does |
|---|---|
| `make test` | everything CI runs |
| `make bench` | sign-off's bench check on the RTL |
| `make unit` | the unit benches in `tests/unit/` |
| `make load-shares` | each register's share of clock edges with its RTL load condition true, on the workload run |
| `make revision-equiv` | sequential proof of `rtl/` against 7cde086's, gated registers included, with `scan_en` low; run at b2d50ef, before the functional repairs |
| `make place` | the flow through detailed placement, spare stage included, under `build/flow/` |
| `make floorplan-check` | the project's check of the placed floorplan and the spare plan |
| `make picture` | the placement picture |
| `make scan-check`, `make reset-check` | scan shift through every chain; four-state reset simulation on RTL and netlist |
| `make clock-trim` | the flow through the tree stage, with its leaves padded again in a session of their own on the clock report's fresh estimate |
| `make clock-estimate` | the flow through the tree stage's trim and the word clock per tap on the tree stage's estimate, judged against 2.3 ns of insertion and 0.3 ns of skew |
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
