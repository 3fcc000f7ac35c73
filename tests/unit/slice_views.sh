#!/bin/bash
# Self-test of flow/scripts/slice_views.sh, the comparison of the saved slice views with built ones:
# it must pass on a faithful copy and fail on a changed view, a missing view and a missing
# generator line.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/built"
printf 'VERSION 5.8 ;\nMACRO qee_slice\nEND qee_slice\n' > "$work/built/qee_slice.lef"
for corner in ss tt ff; do
    printf 'library (qee_slice_%s) {\n  time_unit : "1ps";\n}\n' $corner > "$work/built/qee_slice_$corner.lib"
done
failures=0
expect() {
    local want=$1 name=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ] && grep -q '^FAIL' "$work/$name.log"; }; then
        echo "slice views $name: $want as expected"
    else
        echo "slice views $name: expected $want, exit $status"
        cat "$work/$name.log"
        failures=$((failures + 1))
    fi
}
check() {
    flow/scripts/slice_views.sh check "" "$work/built" "$work/saved"
}
flow/scripts/slice_views.sh save "self-test" "$work/built" "$work/saved" > /dev/null || failures=$((failures + 1))
expect pass faithful check
sed -i 's/1ps/1ns/' "$work/saved/qee_slice_ff.lib"
expect fail changed check
flow/scripts/slice_views.sh save "self-test" "$work/built" "$work/saved" > /dev/null
sed -i 1d "$work/saved/qee_slice.lef"
expect fail no_generator_line check
flow/scripts/slice_views.sh save "self-test" "$work/built" "$work/saved" > /dev/null
rm "$work/saved/qee_slice_tt.lib"
expect fail missing check
[ $failures -eq 0 ]
