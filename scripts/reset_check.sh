#!/bin/bash
# usage: scripts/reset_check.sh rtl | netlist [synthesized netlist]
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-rtl}
cd "$root"

fail() {
    echo "$1"
    echo "reset check ($level): FAIL"
    exit 1
}

case $level in
    rtl)
        design=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/coax_frontend.v'))") \
            || fail "design.json cannot be read"
        ;;
    netlist)
        design=build/flow/results/ihp-sg13g2/mookaite_chip/base/1_2_yosys.v
        [ -n "$2" ] && design=$(realpath -m "$2")
        [ -f "$design" ] || fail "$design does not exist"
        ;;
    *)
        fail "the level is rtl or netlist, not $level"
        ;;
esac
for tool in iverilog vvp yosys; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "$FLOW_HOME" ] && [ -n "$PDK_ROOT" ] || fail "FLOW_HOME and PDK_ROOT must be set"
work=build/reset/$level
rm -rf $work
mkdir -p $work

# cell models from the kit's Liberty; the clock gate's comes from tests/scan
yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    > $work/cells.log 2>&1 || fail "yosys could not read the kit's Liberty, see $work/cells.log"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2012 -o $work/reset_tb -s reset_tb tests/reset/reset_tb.v tests/reset/frontend_stand_in.v $design \
    $work/cells.v tests/scan/clock_gate_model.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > $work/build.log 2>&1 || fail "iverilog could not build the bench, see $work/build.log"

timeout 900 vvp -n $work/reset_tb > $work/run.log 2>&1 || fail "the bench did not finish, see $work/run.log"
grep -v "^VCD\|^\$finish" $work/run.log | tail -25
grep -q "^RESET CHECK PASS" $work/run.log || fail "an output is unknown after reset or a register is off its reset value"
echo "reset check ($level): PASS"
