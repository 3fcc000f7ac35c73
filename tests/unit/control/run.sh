#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/control"
build="${BUILD_DIR:-$root/build/unit/control}"
jobs="${JOBS:-2}"
rtl="$root/rtl"

# name, bench top, parameter, then sources
build_bench() {
    name=$1
    top=$2
    parameter=$3
    shift 3
    rm -rf "$build/$name"
    mkdir -p "$build/$name"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style $parameter \
        --top-module "$top" -Mdir "$build/$name" "$here/$top.sv" "$here/ICGx2_ASAP7_75t_R.v" "$@" \
        > "$build/$name/build.log" 2>&1; then
        cat "$build/$name/build.log"
        return 1
    fi
}

# the flops start from random values
run_bench() {
    name=$1
    top=$2
    seed=$3
    log="$build/$name/run_$seed.log"
    "$build/$name/V$top" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
    grep -v "^- " "$log"
    grep -v "^- " "$log" | tail -n 1 | grep -qx "BENCH PASS"
}

status=0

build_bench wheel wheel_tb "" "$here/fakeram_256x64.v" \
    "$rtl/qee_wheel.v" "$rtl/qee_sram_256x64.v" "$rtl/qee_clock_gate.v" || status=1
for seed in 1 2; do
    run_bench wheel wheel_tb "$seed" || status=1
done

for banks in 3 5; do
    build_bench "ring_$banks" ring_tb "-GBANKS=$banks" "$rtl/qee_ring_node.v" "$rtl/qee_ring_buffer.v" \
        "$rtl/qee_config.v" "$rtl/qee_sync.v" "$rtl/qee_reset_sync.v" "$rtl/qee_clock_gate.v" || status=1
    for seed in 1 2; do
        run_bench "ring_$banks" ring_tb "$seed" || status=1
    done
done

if [ "$status" -eq 0 ]; then
    echo "control unit benches passed"
else
    echo "control unit benches FAILED"
fi
exit $status
