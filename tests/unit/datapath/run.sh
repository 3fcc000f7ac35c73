#!/bin/sh
# usage: run.sh [+seed=N]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/datapath
build=${BUILD_DIR:-$root/build/unit_datapath}
mkdir -p "$build"

verilator --cc --exe --build -j 2 -O2 \
    -Wno-fatal -Wno-WIDTH -Wno-LATCH \
    --top-module datapath_harness -Mdir "$build" -o datapath_tb \
    "$here/datapath_tb.cpp" \
    "$here/datapath_harness.v" \
    "$here/fakeram_256x128.v" \
    "$here/ICGx2_ASAP7_75t_R.v" \
    "$root/rtl/qee_input.v" \
    "$root/rtl/qee_dispatch.v" \
    "$root/rtl/qee_merger.v" \
    "$root/rtl/qee_report_out.v" \
    "$root/rtl/qee_clock_gate.v" \
    "$root/rtl/qee_sram_256x128.v" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/datapath_tb" "$@"
