#!/bin/sh
# usage: run.sh [+bubble_spacing=N] [+side_spacing=N] [+seed=N], with BANKS=3..5 in the environment
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/slice
banks=${BANKS:-4}
build=${BUILD_DIR:-$root/build/unit_slice}/banks$banks
mkdir -p "$build"

verilator --binary --timing -j 2 --build-jobs 2 -O2 \
    -Wno-fatal -Wno-WIDTH -Wno-LATCH -Wno-MULTIDRIVEN \
    -GBANKS="$banks" --top-module slice_tb -Mdir "$build" -o slice_tb \
    "$here/slice_tb.sv" \
    "$here/fakeram_256x128.v" \
    "$here/ICGx2_ASAP7_75t_R.v" \
    "$root/rtl/qee_slice.v" \
    "$root/rtl/qee_slice_cfg.v" \
    "$root/rtl/qee_slice_events.v" \
    "$root/rtl/qee_bank.v" \
    "$root/rtl/qee_bank_queue.v" \
    "$root/rtl/qee_write_buffer.v" \
    "$root/rtl/qee_saturating_add.v" \
    "$root/rtl/qee_clock_gate.v" \
    "$root/rtl/qee_sram_256x128.v" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

"$build/slice_tb" "$@"
