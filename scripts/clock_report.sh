#!/bin/bash
# usage: scripts/clock_report.sh [routed .odb [its .spef, or a folder of sign-off's SPEF per corner]]
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/mookaite_chip/base
database=$(realpath -m "${1:-$results/6_final.odb}")
parasitics=$(realpath -m "${2:-${database%.odb}.spef}")
cd "$root"

check_name="clock report"
source scripts/database_checks.sh
check_database "$database"
[ -e "$parasitics" ] || fail "$parasitics does not exist"
label=${CLOCK_REPORT_LABEL:-flow}
mkdir -p build/clock_report

# one corner a session, since a second corner's libraries would mix the latencies
status=0
declare -A corner_spef=([slow]=slow_1p08V_125C.spef [fast]=fast_1p32V_m40C.spef)
for corner in slow fast; do
    log=build/clock_report/${label}_$corner.log
    spef=$parasitics
    [ -d "$parasitics" ] && spef=$parasitics/${corner_spef[$corner]}
    [ -f "$spef" ] || fail "$spef does not exist"
    echo "clock report $corner on $spef"
    DB=$database SPEF=$spef CORNER=$corner timeout 1200 openroad -no_init -exit scripts/clock_report.tcl > $log 2>&1
    grep -E "^(slack|word_clk|out_data|clock report)" $log
    grep -q "^clock report $corner: PASS" $log || status=1
done
[ $status -eq 0 ] || fail "a corner failed or did not finish, see build/clock_report"
echo "clock report: PASS"
