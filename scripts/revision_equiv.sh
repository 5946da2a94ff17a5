#!/bin/bash
root=$(cd "$(dirname "$0")/.." && pwd)
release=e433fa6
cd "$root"

fail() {
    echo "$1"
    echo "revision equivalence: FAIL"
    exit 1
}

fault=
case $# in
    0)
        ;;
    2)
        [ "$1" = "--fault" ] || fail "usage: scripts/revision_equiv.sh [--fault PATCH]"
        fault=$(realpath -m "$2")
        ;;
    *)
        fail "usage: scripts/revision_equiv.sh [--fault PATCH]"
        ;;
esac
for tool in git yosys python3 patch tar timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "$FLOW_HOME" ] && [ -n "$PDK_ROOT" ] || fail "FLOW_HOME and PDK_ROOT must be set"
git rev-parse --git-dir > /dev/null 2>&1 || fail "$root is not a git checkout, so release 2.1's sources cannot be taken from it"
git cat-file -e "$release^{commit}" 2>/dev/null || fail "commit $release, which holds release 2.1's sources, is not in this repository"

work=$root/build/revision_equiv
rm -rf $work/release $work/fault
mkdir -p $work/release

# release 2.1: the commit's rtl/ with its back-channel control patch
git archive $release rtl design.json | tar -x -C $work/release || fail "git archive of $release failed"
git show $release:eco/bc_control/rtl.patch > $work/release/rtl.patch 2> /dev/null \
    || fail "commit $release holds no eco/bc_control/rtl.patch"
patch -p1 -d $work/release --forward --batch < $work/release/rtl.patch > $work/release/patch.log 2>&1 \
    || fail "release 2.1's patch does not apply to the rtl/ of $release, see $work/release/patch.log"

# revision 3.0: rtl/, or a copy of it with a fault planted
source=$root
if [ -n "$fault" ]; then
    [ -f "$fault" ] || fail "$fault does not exist"
    mkdir -p $work/fault
    cp -r rtl $work/fault/rtl
    patch -p1 -d $work/fault --forward --batch < "$fault" > $work/fault/patch.log 2>&1 \
        || fail "$fault does not apply to rtl/, see $work/fault/patch.log"
    source=$work/fault
    echo "revision equivalence: fault $fault planted in a copy of rtl/"
fi

list='import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))'
release_files=$(python3 -c "$list" $work/release/design.json $work/release) || fail "design.json of $release cannot be read"
revision_files=$(python3 -c "$list" design.json $source) || fail "design.json cannot be read"

EQUIV_WORK=$work RELEASE_FILES="$release_files" REVISION_FILES="$revision_files" \
    REVISION_WRAPPER=$source/rtl/revision_bit.v REVISION_STAND_IN=$root/tests/equivalence/revision_bit_constant.v \
    timeout 1800 yosys -q -l $work/yosys.log -c scripts/revision_equiv.tcl > $work/result.txt 2>&1
status=$?

grep "^revision equivalence: " $work/result.txt | grep -v "^revision equivalence: \(PASS\|FAIL\)$"
[ $status -ne 124 ] || fail "yosys did not finish within 1800 s, see $work/yosys.log"
if [ $status -ne 0 ] || [ "$(tail -n 1 $work/result.txt)" != "revision equivalence: PASS" ]; then
    grep "^ERROR" $work/result.txt
    fail "see $work/yosys.log"
fi
echo "revision equivalence: PASS"
