#!/bin/sh
# usage: eco_retry.sh LEVEL_DIR TARGET openroad ... -log LEVEL_DIR/TARGET.log flow/scripts/eco.tcl
# The ECO's detailed route can stop on DRT-1231, a pin without access point, at a cell that no
# repair touched (runs 54 and 64). The cell then goes on a list in the build folder, whose nets
# eco.tcl routes anew, and the stage runs again from its input. Slice run 64 stopped at a new
# flop each time, so after a second stop every signal net is routed anew on its guides.
set -u

dir=$1
target=$2
shift 2
found=$dir/${target}_reroute_found.txt
rm -f "$found"
: > "$found"

attempt=1
while :; do
    if "$@"; then
        exit 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$dir/$target.log" | tail -n 1)
    if [ -z "$pin" ]; then
        echo "eco_retry.sh: $target failed without DRT-1231" >&2
        exit 1
    fi
    cell=$(printf '%s\n' "${pin%/*}" | sed 's/\\//g')
    if grep -qxF "$cell" "$found"; then
        echo "eco_retry.sh: $target stopped again at $pin, whose nets were routed anew" >&2
        exit 1
    fi
    if [ "$attempt" -ge 3 ]; then
        echo "eco_retry.sh: $target stopped on DRT-1231 in $attempt attempts" >&2
        exit 1
    fi
    echo "eco_retry.sh: attempt $attempt of $target stopped on DRT-1231 at $pin" >&2
    printf '%s\n' "$cell" >> "$found"
    if [ "$attempt" -ge 2 ]; then
        export ECO_REROUTE_ALL=1
    fi
    mv "$dir/$target.log" "$dir/$target.attempt$attempt.log"
    attempt=$((attempt + 1))
done
