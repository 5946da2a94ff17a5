#!/bin/bash
# usage: scripts/clock_report.sh [routed .odb [its .spef]]
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/mookaite_chip/base
database=$(realpath -m "${1:-$results/6_final.odb}")
parasitics=$(realpath -m "${2:-${database%.odb}.spef}")
cd "$root"

fail() {
    echo "$1"
    echo "clock report: FAIL"
    exit 1
}

command -v openroad > /dev/null || fail "openroad is not installed"
[ -n "$FLOW_HOME" ] && [ -n "$PDK_ROOT" ] || fail "FLOW_HOME and PDK_ROOT must be set"
[ -f "$database" ] || fail "$database does not exist"
[ -f "$parasitics" ] || fail "$parasitics does not exist"
mkdir -p build/clock_report

# one corner a session, since a second corner's libraries would mix the latencies
status=0
for corner in slow fast; do
    log=build/clock_report/$corner.log
    DB=$database SPEF=$parasitics CORNER=$corner timeout 1200 openroad -no_init -exit scripts/clock_report.tcl > $log 2>&1
    grep -E "^(slack|word_clk|out_data|clock report)" $log
    grep -q "^clock report $corner: PASS" $log || status=1
done
[ $status -eq 0 ] || fail "a corner failed or did not finish, see build/clock_report"
echo "clock report: PASS"
