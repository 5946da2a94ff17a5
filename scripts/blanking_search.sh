#!/usr/bin/env bash
# usage: scripts/blanking_search.sh [+seed=N] [+pairs=N] [+triples=N] [+least_offset=N]
#        scripts/blanking_search.sh +word0=HEX +word1=HEX [+word2=HEX]   (checks one sequence)
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/blanking_search
mkdir -p "$out"
cd "$root"
verilator --binary -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module blanking_search -Mdir "$out" \
  -o blanking_search model/mookaite_model.sv scripts/blanking_search.sv > "$out/build.log" 2>&1
"$out/blanking_search" "$@"
