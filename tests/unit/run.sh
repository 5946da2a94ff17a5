#!/usr/bin/env bash
# builds and runs every unit bench; exits non-zero when any bench fails or does not build
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
mkdir -p "$out"
cd "$root"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
waiver=$out/kit.vlt
printf '`verilator_config\nlint_off -file "%s/*"\n' "$kit" > "$waiver"

model="model/mookaite_model.sv"
frontend="tb/frontend_stimulus_pkg.sv views/coax_frontend_model.sv"
receive="rtl/cdr.v rtl/edge_vote.v rtl/phase_loop.v rtl/bit_picker.v"
ring="rtl/synchronizer.v rtl/clock_gate.v rtl/line_writer.v rtl/ring_reset_control.v rtl/line_reader.v rtl/output_arbiter.v rtl/line_buffer_ram.v $sram $cells"
control="rtl/synchronizer.v rtl/reset_synchronizer.v rtl/clock_gate.v rtl/spi_slave.v rtl/revision_bit.v rtl/register_file.v rtl/backchannel_framer.v rtl/echo_canceller.v $cells"

declare -A sources=(
  [cdr_tb]="$receive"
  [frame_gearbox_tb]="$model rtl/clock_gate.v rtl/frame_gearbox.v $cells"
  [frame_decoder_tb]="$model rtl/clock_gate.v rtl/frame_decoder.v $cells"
  [model_tb]="$model $frontend"
  [line_buffer_tb]="$ring"
  [line_writer_tb]="rtl/synchronizer.v rtl/clock_gate.v rtl/line_writer.v $cells"
  [spi_slave_tb]="$control"
  [register_file_tb]="$control"
  [backchannel_framer_tb]="$control"
  [echo_canceller_tb]="$control"
)

build() {
  local bench=$1
  verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module "$bench" -Mdir "$out/obj_$bench" -o "$bench" "$waiver" ${sources[$bench]} "tests/unit/$bench.sv" \
    > "$out/$bench.build.log" 2>&1
}

run() {
  local bench=$1
  if ! build "$bench"; then
    echo "$bench: FAIL (does not build, see build/unit/$bench.build.log)"
    return 1
  fi
  if "$out/obj_$bench/$bench" > "$out/$bench.log" 2>&1 && grep -q "PASS" "$out/$bench.log" && ! grep -q "FAIL" "$out/$bench.log"; then
    echo "$bench: PASS"
    return 0
  fi
  echo "$bench: FAIL (see build/unit/$bench.log)"
  return 1
}
# four benches build at a time, two threads each
benches=$(printf '%s\n' "${!sources[@]}" | sort)
running=0
for bench in $benches; do
  run "$bench" > "$out/$bench.result" &
  running=$((running + 1))
  if [ "$running" -ge 4 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for bench in $benches; do
  cat "$out/$bench.result"
  if grep -q ": PASS$" "$out/$bench.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "unit benches: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
