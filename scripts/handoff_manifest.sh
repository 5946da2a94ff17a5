#!/bin/bash
# usage: scripts/handoff_manifest.sh DIRECTORY FILE...
directory=$1
shift
manifest=$directory/MANIFEST.txt
rm -f "$manifest"

missing=0
for name in "$@"; do
    if [ ! -s "$directory/$name" ]; then
        echo "handoff: FAIL $directory/$name is missing or empty"
        missing=$((missing + 1))
    fi
done
if [ $# -eq 0 ] || [ $missing -gt 0 ]; then
    echo "handoff: FAIL $missing of $# views missing, no manifest written"
    exit 1
fi

{
    printf "%-28s %12s  %s\n" file bytes sha256
    for name in "$@"; do
        printf "%-28s %12d  %s\n" "$name" "$(stat -c %s "$directory/$name")" "$(sha256sum "$directory/$name" | cut -d ' ' -f 1)"
    done
} > "$manifest.partial" && mv "$manifest.partial" "$manifest" || {
    echo "handoff: FAIL $manifest could not be written"
    exit 1
}
echo "handoff: $# views in $directory, listed in $manifest"
