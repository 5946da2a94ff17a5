#!/bin/bash
# usage: eco/stage.sh RECORD "INPUTS" "OUTPUTS" COMMAND...
# Runs COMMAND unless the inputs have the content recorded in RECORD at its
# last success and the outputs are still the files that it wrote then.
record=$1
inputs=$2
outputs=$3
shift 3
mkdir -p "$(dirname "$record")"
if [ -f "$record.inputs" ] && [ -f "$record.outputs" ] &&
   sha256sum $inputs 2>/dev/null | cmp -s - "$record.inputs" &&
   sha256sum $outputs 2>/dev/null | cmp -s - "$record.outputs"; then
    echo "$(basename "$record"): inputs unchanged, $outputs stand"
    exit 0
fi
rm -f "$record.inputs" "$record.outputs"
"$@" || { echo "$(basename "$record"): failed"; exit 1; }
for file in $outputs; do
    [ -f "$file" ] || { echo "$(basename "$record"): $file was not written"; exit 1; }
done
sha256sum $inputs > "$record.inputs"
sha256sum $outputs > "$record.outputs"
