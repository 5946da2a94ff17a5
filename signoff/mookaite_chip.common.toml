# Sign-off settings of the chip (signoff/mookaite_chip.toml), kept apart so
# that a metal-only change's configuration can share them: kit views, corners,
# modes, macros, timing settings, crossings and the faults of the project's own
# checks.

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# the extra rules take over an hour on this die, and a release leaves them
# out above 10,000 cells as well
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "coax_frontend"
lef = "views/coax_frontend.lef"
gds = "views/coax_frontend.gds"
lib = { slow = "views/coax_frontend_slow.lib", typical = "views/coax_frontend_typ.lib", fast = "views/coax_frontend_fast.lib" }
model = ["views/coax_frontend_model.sv"]

[[rebuilt]]
committed = "views/coax_frontend.lef"
built = "build/views/coax_frontend.lef"

[[rebuilt]]
committed = "views/coax_frontend.gds"
built = "build/views/coax_frontend.gds"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000.0

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.offset]]
name = ["u_core.out_data*", "u_core.out_valid*"]
reason = "the bus registers are clocked the designed offset behind the forwarded clock's tap, so that the bus lags out_fwd_clk by 1.0 to 5.5 ns at its pins at both corners"

[[timing.analog_port]]
name = ["coax_in*", "avdd*", "avss*"]
reason = "analog pins that join the front end at their pads' pad pin, with no timing"

[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_fwd_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "output pads drive the 5 pF board load, beyond their Liberty limit but inside their delay tables"

[[timing.clock]]
name = "word_clk"
modes = ["shift", "capture"]
period_ns = 8.695

[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 40.0

[[crossing]]
scheme = "synchroniser"
from = ["fsync"]
to = ["u_core.u_fsync_sync.stages"]
reason = "the cameras' frame-sync inputs are asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_register_file.u_cs_n_sync.stages"]
reason = "the word_clk side watches spi_cs_n to release the SPI frame clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_word_reset.stages", "u_core.u_out_reset.stages"]
reason = "chip reset, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n"]
reason = "in test mode rst_n bypasses the reset synchronizers and resets every register directly"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["spi_mosi"]
reason = "in capture the tester forces spi_mosi after a load and holds it through the capture edge and the next load"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.commit_gray", "u_core.read_gray"]
reason = "line-buffer pointers cross in Gray code through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_reset*.hold_request", "u_core.u_ring_reset*.u_acknowledge_sync.d", "u_core.u_output_arbiter.u_output_reset_sync.d[0]", "u_core.u_register_file.u_request_sync.d[0]", "u_core.u_spi_slave.u_acknowledge_sync.d[0]"]
reason = "ring-reset and register-access handshakes cross as levels or toggles through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.request_address", "u_core.request_data", "u_core.request_write"]
reason = "register-access fields are held stable from the request toggle until the next command byte"

[[crossing]]
scheme = "other"
from = ["u_core.read_data"]
to = ["u_core.u_spi_slave.miso_shift"]
reason = "read data is held stable from the acknowledge, and the turnaround byte leaves 800 ns before the SPI side loads it"

[[crossing]]
scheme = "other"
from = ["u_core.u_register_file.spi_hold"]
reason = "the frame clear from the word_clk reset is released only while spi_cs_n is high and spi_sck is idle"

[[fault]]
patch = "tests/faults/frontend_arc_3p4.patch"
command = "python3 scripts/check_frontend_views.py"
says = "front-end views: FAIL"

[[fault]]
name = "sram_in_notch"
build = "openroad -no_init -exit tests/faults/sram_in_notch.tcl"
command = "openroad -no_init -exit scripts/floorplan_check.tcl"
says = "floorplan check: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/3_place.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/base/1_synth.odb"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock root to another"

[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched after a first placement and shift only while scan_en is high"

[[fault]]
name = "spare_island_in_cdr"
build = "openroad -no_init -exit tests/faults/spare_island_in_cdr.tcl"
command = "openroad -no_init -exit scripts/floorplan_check.tcl"
says = "floorplan check: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/3_place.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/base/1_synth.odb"]

[[fault]]
name = "spare_island_removed"
build = "openroad -no_init -exit tests/faults/spare_island_removed.tcl"
command = "openroad -no_init -exit scripts/floorplan_check.tcl"
says = "floorplan check: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/3_place.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/base/1_synth.odb"]

[[fault]]
name = "revision_tie_removed"
build = "openroad -no_init -exit tests/faults/revision_tie_removed.tcl"
command = "openroad -no_init -exit scripts/floorplan_check.tcl"
says = "floorplan check: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/3_place.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/base/1_synth.odb"]

[[fault]]
name = "spare_flop_on_chain"
build = "openroad -no_init -exit tests/faults/spare_flop_on_chain.tcl"
command = "scripts/scan_shift_check.sh"
says = "scan shift check: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/3_place.odb"]

[[fault]]
name = "scan_chains_uneven"
build = "openroad -no_init -exit tests/faults/scan_chains_uneven.tcl"
command = "scripts/scan_shift_check.sh"
says = "scan shift check: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/3_place.odb"]

[[fault]]
name = "scan_chain_cut"
build = "openroad -no_init -exit tests/faults/scan_chain_cut.tcl"
command = "scripts/scan_shift_check.sh"
says = "scan shift check: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/3_place.odb"]

[[fault]]
name = "clock_gate_test_enable_low"
build = "openroad -no_init -exit tests/faults/clock_gate_test_enable_low.tcl"
command = "scripts/scan_shift_check.sh"
says = "scan shift check: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/3_place.odb"]

[[fault]]
patch = "tests/faults/irq_enable_without_reset.patch"
command = "scripts/reset_check.sh rtl"
says = "reset check (rtl): FAIL"

[[fault]]
name = "word_clk_tap_late"
build = "openroad -no_init -exit tests/faults/word_clk_tap_late.tcl"
command = "scripts/clock_report.sh"
says = "clock report: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/base/4_cts.odb", "build/flow/reports/ihp-sg13g2/mookaite_chip/base/4_word_clock_taps.txt"]

[[fault]]
name = "word_clk_far_tap_sized"
build = "openroad -no_init -exit tests/faults/word_clk_far_tap_sized.tcl"
command = "scripts/clock_report.sh"
says = "sized after the clock-tree stage"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/base/4_cts.odb", "build/flow/reports/ihp-sg13g2/mookaite_chip/base/4_word_clock_taps.txt"]


[[fault]]
name = "signal_on_topmetal"
build = "openroad -no_init -exit tests/faults/signal_on_topmetal.tcl"
command = "env PLACED_DB=build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb openroad -no_init -exit scripts/floorplan_check.tcl"
says = "floorplan check: FAIL"
needs = ["build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb", "build/flow/results/ihp-sg13g2/mookaite_chip/base/1_synth.odb"]
