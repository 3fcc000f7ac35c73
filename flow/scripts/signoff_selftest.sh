#!/bin/bash
# usage: make signoff-selftest, which passes the checks' inputs in the environment
set -u
work=$CHECKS/selftest
rm -rf "$work"
mkdir -p "$work"
missed=0

# run a check on a bad input, which must fail with the given text
expect_fail() {
    local name=$1 text=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -- "$text" "$work/$name.log"; then
        echo "selftest $name: caught, exit $status: $(grep -m1 -- "$text" "$work/$name.log")"
    else
        echo "selftest $name: NOT CAUGHT, exit $status, no '$text' in $work/$name.log"
        tail -n 5 "$work/$name.log"
        missed=$((missed + 1))
    fi
}

expect_pass() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "selftest $name: passes on good input"
    else
        echo "selftest $name: FAILED on good input, see $work/$name.log"
        tail -n 5 "$work/$name.log"
        missed=$((missed + 1))
    fi
}

# a bad input that could not be made fails the self-test too
made() {
    if cmp -s "$1" "$2"; then
        echo "selftest: $2 is unchanged, so its case can't run"
        missed=$((missed + 1))
        return 1
    fi
}

# scan: one scan input tied low in the slice, and a missing chain report
sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" "$SLICE_NETLIST" > "$work/slice_cut_chain.v"
if made "$SLICE_NETLIST" "$work/slice_cut_chain.v"; then
    expect_fail scan_cut_chain "SCAN FAIL" env LEVEL=qee_slice NETLISTS="$work/slice_cut_chain.v" MODELS="$SIM_MODELS" \
        SCAN_REPORTS="$SLICE_SCAN_REPORT" WORK="$work/scan_cut_chain" tclsh flow/scripts/signoff_scan.tcl
fi
expect_fail scan_no_report "SCAN FAIL: missing file" env LEVEL=qee_slice NETLISTS="$SLICE_NETLIST" MODELS="$SIM_MODELS" \
    SCAN_REPORTS="$work/no_such_report.txt" WORK="$work/scan_no_report" tclsh flow/scripts/signoff_scan.tcl

# four-state: the input of the buffer that drives desc_ready left floating
awk '
    /^ *[A-Za-z0-9_]+ +[^ ]+ +\(/ { printf "%s", block; block = "" }
    { block = block $0 "\n" }
    /\);$/ {
        if (block ~ /\.Y\(desc_ready\)/) {
            sub(/\.A\([^)]*\)/, ".A(selftest_floating)", block)
        }
        printf "%s", block
        block = ""
        next
    }
    END { printf "%s", block }
' "$TOP_NETLIST" > "$work/top_floating_ready.v"
if made "$TOP_NETLIST" "$work/top_floating_ready.v"; then
    expect_fail xcheck_floating_ready "UNKNOWN desc_ready" env NETLISTS="$work/top_floating_ready.v $SLICE_NETLIST" \
        MODELS="$SIM_MODELS" BENCH=tests/signoff/xcheck_tb.v WORK="$work/xcheck_floating_ready" tclsh flow/scripts/signoff_xcheck.tcl
fi

# flat timing: no top parasitics, and the core clock cut to 300 ps
expect_fail flat_no_parasitics "FLAT FAIL func SS: missing file" env MODE=func CORNER=SS LIBS="$LIBS_SS" \
    TOP_NETLIST="$TOP_NETLIST" SLICE_NETLIST="$SLICE_NETLIST" TOP_SPEF="$work/no_such.spef" SLICE_SPEF="$SLICE_SPEF" \
    SDC="$TOP_SDC" RESULT="$work/flat_no_parasitics.txt" sta -exit flow/scripts/signoff_flat_timing.tcl
sed 's/^set core_period 943$/set core_period 300/' "$TOP_SDC" > "$work/short_period.sdc"
if made "$TOP_SDC" "$work/short_period.sdc"; then
    expect_fail flat_short_period "FLAT FAIL func SS: setup WNS" env MODE=func CORNER=SS LIBS="$LIBS_SS" \
        TOP_NETLIST="$TOP_NETLIST" SLICE_NETLIST="$SLICE_NETLIST" TOP_SPEF="$TOP_SPEF" SLICE_SPEF="$SLICE_SPEF" \
        SDC="$work/short_period.sdc" RESULT="$work/flat_short_period.txt" \
        sta -threads "$CHECK_THREADS" -exit flow/scripts/signoff_flat_timing.tcl
fi

# engine targets: figures within every target, then 30% SLVT and 2.1% of drop
figures() {
    cat > "$work/$1_slice.txt" <<EOF
cells 10000
slvt_cells $2
clk_registers 2000
clk_latency_min_ps 300
clk_latency_mean_ps 330
clk_latency_max_ps 360
clk_skew_ps 60
EOF
    cat > "$work/$1_top.txt" <<EOF
cells 10000
slvt_cells $2
clk_registers 3000
clk_latency_min_ps 400
clk_latency_mean_ps 430
clk_latency_max_ps 460
clk_skew_ps 60
u_slice0_clock_pin_ps 100
u_slice1_clock_pin_ps 105
u_slice2_clock_pin_ps 95
u_slice3_clock_pin_ps 110
EOF
    echo "{\"verdict\": \"PASS\", \"figures\": {\"ir_drop_pct\": 0.5}, \"checks\": {\"ir\": {\"status\": \"pass\"}}}" > "$work/$1_slice.json"
    echo "{\"verdict\": \"PASS\", \"figures\": {\"ir_drop_pct\": $3}, \"checks\": {\"ir\": {\"status\": \"pass\"}}}" > "$work/$1_top.json"
}
engine() {
    env SLICE_RESULT="$work/$1_slice.txt" TOP_RESULT="$work/$1_top.txt" SLICE_VIEW="$work/view.lib" \
        SLICE_REPORT="$work/$1_slice.json" TOP_REPORT="$work/$1_top.json" tclsh flow/scripts/signoff_engine.tcl
}
printf '        timing_type : max_clock_tree_path;\n        cell_rise(scalar) {\n          values("330.0");\n' > "$work/view.lib"
figures good 2000 1.2
expect_pass engine_good engine good
figures bad 3000 1.6
expect_fail engine_slvt "FAIL vt/slvt" engine bad
expect_fail engine_ir "FAIL ir/total" engine bad
figures early 2000 1.2
sed -i 's/^u_slice2_clock_pin_ps .*/u_slice2_clock_pin_ps 40/' "$work/early_top.txt"
expect_fail engine_insertion "FAIL insertion/u_slice2" engine early

# level targets: the right column of slices moved 6 um east, which widens the spine to 18 um
cat > "$work/move.tcl" <<'EOF'
read_db $::env(DB)
set block [ord::get_db_block]
foreach name {u_slice2 u_slice3} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 6.0]}] $y
}
write_db $::env(OUT)
EOF
if DB="$TOP_FINAL_DB" OUT="$work/top_wide_spine.odb" openroad -no_init -no_splash -exit "$work/move.tcl" > "$work/move.log" 2>&1; then
    expect_fail targets_wide_spine "FAIL channel/u_slice" env LEVEL=qee_top DB="$work/top_wide_spine.odb" LIBS="$LIBS_SS $SLICE_LIB_SS" \
        SPEF="$TOP_SPEF" SDC="$TOP_SDC" RESULT="$work/targets_wide_spine.txt" \
        openroad -no_init -no_splash -exit -threads "$CHECK_THREADS" flow/scripts/signoff_targets.tcl
else
    echo "selftest: could not write $work/top_wide_spine.odb"
    missed=$((missed + 1))
fi

if [ $missed -ne 0 ]; then
    echo "SELFTEST FAIL: $missed cases"
    exit 1
fi
echo "SELFTEST PASS"
