#!/bin/bash
# usage: [METAL_USED_SPARES=used_spares.txt] scripts/scan_shift_check.sh [placed or routed .odb]
root=$(cd "$(dirname "$0")/.." && pwd)
database=build/flow/results/ihp-sg13g2/mookaite_chip/base/3_place.odb
[ -n "$1" ] && database=$(realpath -m "$1")
used_list=""
[ -n "${METAL_USED_SPARES+set}" ] && used_list=$(realpath -m "$METAL_USED_SPARES")
work=build/scan/shift
cd "$root"

fail() {
    echo "$1"
    echo "scan shift check: FAIL"
    exit 1
}

for tool in openroad yosys verilator; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "$database does not exist"
if [ -n "${METAL_USED_SPARES+set}" ]; then
    [ -f "$used_list" ] && [ -r "$used_list" ] || fail "the list of used spares '$METAL_USED_SPARES' cannot be read"
fi
[ -n "$FLOW_HOME" ] && [ -n "$PDK_ROOT" ] || fail "FLOW_HOME and PDK_ROOT must be set"
rm -rf $work
mkdir -p $work

# netlist of the database, without the bond pads, which have no model
cat > $work/write_netlist.tcl <<EOF
read_db $database
write_verilog -remove_cells {bondpad_70x70} $work/netlist.v
EOF
openroad -no_init -exit $work/write_netlist.tcl > $work/write_netlist.log 2>&1 || fail "openroad could not write the netlist, see $work/write_netlist.log"
# spare flops stay off the chains, with their pins tied low
spare_flops=$(grep -E -c "^ *sg13g2_sdf[a-z0-9_]* +spare_" $work/netlist.v)
scan_flops=$(grep -E "^ *sg13g2_sdf" $work/netlist.v | grep -E -v -c "^ *sg13g2_sdf[a-z0-9_]* +spare_")
[ "$scan_flops" -gt 0 ] || fail "the netlist holds no scan flops"

# a metal-only change's used spare flops join the chains
awk '/^ *sg13g2_[a-z0-9_]+ +spare_/ { print $2, $1 }' $work/netlist.v > $work/spares.txt
: > $work/used.txt
if [ -n "$used_list" ]; then
    awk '!/^[ \t]*(#|$)/ { print $1 }' "$used_list" > $work/used.txt
    missing=$(awk 'FILENAME == ARGV[1] { known[$1] = 1; next } !($1 in known) { print $1; exit }' $work/spares.txt $work/used.txt)
    [ -z "$missing" ] || fail "the list of used spares names $missing, which matches no spare cell of the netlist"
fi
used_flops=$(awk 'FILENAME == ARGV[1] { used[$1] = 1; next } $2 ~ /^sg13g2_sdf/ && ($1 in used) { n++ } END { print n + 0 }' $work/used.txt $work/spares.txt)
logic_flops=$scan_flops
spare_flops=$((spare_flops - used_flops))
scan_flops=$((scan_flops + used_flops))

# every spare flop watched in the bench: a used one must shift, an unused one
# must never change
awk 'BEGIN { n = 0 }
     FILENAME == ARGV[1] { used[$1] = 1; next }
     $2 ~ /^sg13g2_sdf/ { name[n] = $1; flag[n] = ($1 in used) ? 1 : 0; n++ }
     END {
         printf "localparam integer SPARE_FLOPS = %d;\n", n
         printf "string  spare_name [0:%d];\n", (n > 0 ? n - 1 : 0)
         printf "bit     spare_used [0:%d];\n", (n > 0 ? n - 1 : 0)
         printf "integer spare_changes [0:%d];\n", (n > 0 ? n - 1 : 0)
         print "initial begin"
         for (i = 0; i < n; i++) {
             printf "    spare_name[%d] = \"%s\";\n    spare_used[%d] = %d;\n    spare_changes[%d] = 0;\n", i, name[i], i, flag[i], i
         }
         print "end"
         for (i = 0; i < n; i++) {
             printf "always @(dut.%s.Q) if (shifting) spare_changes[%d] = spare_changes[%d] + 1;\n", name[i], i, i
         }
     }' $work/used.txt $work/spares.txt > $work/spare_flops.svh
watched=$(grep -c "^always @(dut\.spare_" $work/spare_flops.svh)
[ "$watched" -eq $((spare_flops + used_flops)) ] || fail "the bench watches $watched spare flops, the netlist holds $((spare_flops + used_flops))"

# cell models from the kit's Liberty; the clock gate's comes from tests/scan
yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    > $work/cells.log 2>&1 || fail "yosys could not read the kit's Liberty, see $work/cells.log"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-ASSIGNIN \
    --top-module scan_shift_tb -Mdir $work/obj -o scan_shift -O1 +incdir+$work \
    tests/scan/scan_shift_tb.sv $work/netlist.v $work/cells.v tests/scan/clock_gate_model.v rtl/coax_frontend.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > $work/build.log 2>&1 || fail "verilator could not build the bench, see $work/build.log"

timeout 600 $work/obj/scan_shift > $work/shift.log 2>&1 || fail "the bench did not finish, see $work/shift.log"
grep -E "^chain|^spare|^SCAN" $work/shift.log
grep -q "^SCAN SHIFT PASS" $work/shift.log || fail "a chain is broken, or a spare flop shifts against the list"

# the chains must hold every scan flop of the netlist
chained=$(awk '/^chain [0-9]+: [0-9]+ flops/ { sum += $3 } END { print sum + 0 }' $work/shift.log)
chains=$(grep -c "^chain [0-9]*: [0-9]* flops" $work/shift.log)
[ "$chains" -eq 4 ] || fail "$chains chains shift, not 4"
if [ -n "$used_list" ]; then
    [ "$chained" -eq "$scan_flops" ] || fail "the chains shift through $chained flops, the netlist holds $logic_flops logic scan flops and $used_flops used spare flops besides $spare_flops unused spare flops"
else
    [ "$chained" -eq "$scan_flops" ] || fail "the chains shift through $chained flops, the netlist holds $scan_flops scan flops besides $spare_flops spare flops"
fi
spread=$(awk '/^chain [0-9]+: [0-9]+ flops/ { if (n == 0 || $3 > longest) longest = $3; if (n == 0 || $3 < shortest) shortest = $3; n++ } END { print longest - shortest }' $work/shift.log)
[ "$spread" -le 2 ] || fail "the chains' lengths differ by $spread flops, more than 2"
if [ -n "$used_list" ]; then
    lengths=$(awk '/^chain [0-9]+: [0-9]+ flops/ { printf "%s%s", sep, $3; sep = ", " }' $work/shift.log)
    echo "$scan_flops chain flops ($logic_flops logic and $used_flops used spare flops) shift through four chains of $lengths, $spare_flops unused spare flops left out"
else
    echo "$scan_flops scan flops shift through four chains whose lengths differ by at most $spread, $spare_flops spare flops left out"
fi
echo "scan shift check: PASS"
