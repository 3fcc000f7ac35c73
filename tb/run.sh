#!/bin/sh
# usage: tb/run.sh +test=NAME [+seed=N]
# One run of the top bench outside sign-off, for runs that are not in its list. The macro and
# clock gate models are the unit benches' own.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
mkdir -p "$build"
cd "$root"

command -v jq > /dev/null || { echo "tb/run.sh: jq is missing" >&2; exit 1; }
rtl=$(jq -r '.files[]' design.json)

# -O1 as in the sign-off build, since verilator's default of -Os runs the
# bench about a third slower
verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-4}" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module qee_tb -Mdir "$build" -o bench -Itb -Irtl \
    tests/unit/slice/fakeram_256x128.v tests/unit/control/fakeram_256x64.v tests/unit/slice/ICGx2_ASAP7_75t_R.v \
    $rtl tb/qee_model.sv tb/qee_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/bench" +period_ns=0.943 "$@" | tee "$build/run.log"
grep -q "BENCH PASS" "$build/run.log"
