#!/bin/bash
# usage: eco/metal/edit.sh START.odb EDIT_FOLDER THREADS CHANGE.tcl...
# The change in rounds, each from the start in fresh sessions: apply and route
# it, extract it, and time the paths through it at both corners in each mode.
# A round that leaves follow-up commands (held nets in the way, spare diodes
# for antenna violations, spare delay cells for hold) is run again with them
# added, up to four rounds. The last round's database, lists and logs are
# copied to EDIT_FOLDER.
root=$(cd "$(dirname "$0")/../.." && pwd)
start=$(realpath "$1")
edit=$(realpath -m "$2")
threads=$3
shift 3
changes=""
for change in "$@"; do
    changes="$changes $(realpath "$change")"
done
rounds=4
modes="func shift capture"
corners="fast slow"
cd "$root"
rm -rf "$edit"/round_*
mkdir -p "$edit"

round=1
while true; do
    folder=$edit/round_$round
    mkdir -p "$folder"
    METAL_START=$start METAL_CHANGE="$changes" METAL_OUTPUT=$folder/5_route.odb OR_SEED=4242 \
        openroad -no_init -threads "$threads" -exit eco/metal/apply.tcl > "$folder/apply.log" 2>&1
    status=$?
    grep -E "^eco metal apply|^eco metal: [0-9]+ spares|ERROR" "$folder/apply.log"
    [ $status = 0 ] || { echo "metal edit: round $round's apply failed, see $folder/apply.log"; exit 1; }
    next=$folder/next.tcl

    # timing only once the route leaves nothing to follow up
    if ! grep -q "^[a-z]" "$next"; then
        ECO_DB=$folder/5_route.odb ECO_SPEF_DIR=$folder/spef \
            openroad -no_init -threads "$threads" -exit flow/eco_extract.tcl > "$folder/extract.log" 2>&1 ||
            { echo "metal edit: round $round's extraction failed, see $folder/extract.log"; exit 1; }
        pids=""
        for corner in $corners; do
            for mode in $modes; do
                METAL_DB=$folder/5_route.odb METAL_SPEF_DIR=$folder/spef METAL_CORNER=$corner METAL_MODE=$mode \
                    METAL_REROUTED=$folder/rerouted.txt METAL_HOLD_CHANGE=$folder/hold_${corner}_$mode.tcl \
                    openroad -no_init -threads 2 -exit eco/metal/timing.tcl > "$folder/timing_${corner}_$mode.log" 2>&1 &
                pids="$pids $!"
            done
        done
        status=0
        for pid in $pids; do
            wait "$pid" || status=1
        done
        for corner in $corners; do
            for mode in $modes; do
                grep -h -E "^eco metal timing|ERROR" "$folder/timing_${corner}_$mode.log" ||
                    { echo "metal edit: no timing line for $corner $mode"; status=1; }
            done
        done
        [ $status = 0 ] || { echo "metal edit: round $round's timing failed"; exit 1; }

        # one delay cell per endpoint, whichever modes and corners miss it
        next=$folder/hold.tcl
        cat "$folder"/hold_*.tcl | awk '!seen[$1 " " $2 " " $3]++' > "$next"
        grep -q "^[a-z]" "$next" || break
    fi
    if [ $round = $rounds ]; then
        echo "metal edit: round $round still leaves commands"
        cat "$next"
        exit 1
    fi
    changes="$changes $next"
    round=$((round + 1))
done

cp "$folder/5_route.odb" "$folder/rerouted.txt" "$folder/change.txt" "$folder/used_spares.txt" "$edit/"
cat "$folder"/timing_*.log | grep "^eco metal timing" > "$edit/timing.txt"
echo "metal edit: $round rounds, the last in $folder"
