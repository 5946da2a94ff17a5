#!/bin/bash
# usage: scripts/capture_timing.sh [routed .odb] [folder of sign-off's SPEF]
# CAPTURE_SDC and CAPTURE_WORK replace the constraints and the output folder
root=$(cd "$(dirname "$0")/.." && pwd)
database=build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.odb
parasitics=build/signoff/mookaite_chip/parasitics
[ -n "$1" ] && database=$(realpath -m "$1")
[ -n "$2" ] && parasitics=$(realpath -m "$2")
sdc=$(realpath -m "${CAPTURE_SDC:-$root/constraints/capture.sdc}")
work=${CAPTURE_WORK:-build/capture}
cd "$root"

check_name="capture timing"
source scripts/database_checks.sh
check_database "$database"
[ -f "$sdc" ] || fail "$sdc does not exist"
rm -rf "$work"
mkdir -p "$work"

# one corner a session, so that each loads only its own Liberty and SPEF
status=0
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    case $corner in
        slow*) io=slow_1p08V_3p0V_125C; sram=slow_1p08V_125C; frontend=slow ;;
        typ*) io=typ_1p2V_3p3V_25C; sram=typ_1p20V_25C; frontend=typ ;;
        fast*) io=fast_1p32V_3p6V_m40C; sram=fast_1p32V_m55C; frontend=fast ;;
    esac
    libraries="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io.lib
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram.lib
        $root/views/coax_frontend_$frontend.lib"
    for library in $libraries; do
        [ -f "$library" ] || fail "$library does not exist"
    done
    spef=$parasitics/$corner.spef
    [ -f "$spef" ] || fail "$spef does not exist"

    CAPTURE_DATABASE=$database CAPTURE_SPEF=$spef CAPTURE_SDC=$sdc CAPTURE_LIBS="$libraries" \
        CAPTURE_CORNER=$corner CAPTURE_REPORT=$work/$corner.misses.tsv \
        timeout 1800 openroad -no_splash -no_init -threads 2 -exit scripts/capture_timing.tcl > $work/$corner.log 2>&1
    grep -E "^$corner: " $work/$corner.log
    done_line=$(grep "^CAPTURE CORNER DONE $corner " $work/$corner.log)
    [ -n "$done_line" ] || fail "the $corner session did not finish, see $work/$corner.log"
    grep -E "^(Error|\[ERROR)" $work/$corner.log && fail "the $corner session reported errors, see $work/$corner.log"
    uncovered=$(echo "$done_line" | awk '{ print $7 }')
    [ "$uncovered" -eq 0 ] || status=1
done

[ $status -eq 0 ] || fail "a hold miss in capture lies outside the capture masks"
echo "capture timing: PASS"
