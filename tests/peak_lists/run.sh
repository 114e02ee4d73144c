#!/bin/sh
# ==============================================================================
# run.sh  Peak-list writes of every bench run against the model
# ==============================================================================
set -eu

fail() {
    echo "LISTS FAIL $*"
    exit 1
}

# run.sh [RUN ...] takes each RUN as one run's plusargs joined by %, and
# without one it takes every run of design.json.
OUT=${OUT:-build/peak_lists}
JOBS=${NUM_CORES:-3}

# ------------------------------------------------------------------------------
# Tools and files
# ------------------------------------------------------------------------------
for tool in verilator python3 make; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$OUT"

LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
MODELS="$LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v
        $LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
DESIGN=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json cannot be read"
BENCH="tb/pts_tb.sv tests/peak_lists/pts_peak_list_tb.sv"
for file in $MODELS $DESIGN $BENCH; do
    [ -f "$file" ] || fail "file $file not found"
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# The same Verilator switches as the sign-off bench. FUNCTIONAL selects the
# macro model without timing checks.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique -j "$JOBS" \
        --Mdir "$OUT/obj" --top-module pts_peak_list_tb -o lists \
        $MODELS $DESIGN $BENCH > "$OUT/build.log" 2>&1; then
    grep -i "error" "$OUT/build.log" | head -n 20
    fail "build, see $OUT/build.log"
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
PERIOD=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
    RUNS=$*
else
    RUNS=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' '%')
fi

status=0
for run in $RUNS; do
    args=$(echo "$run" | tr '%' ' ')
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$OUT/$name.log"
    start=$(date +%s)
    "$OUT/obj/lists" $args +period_ns=$PERIOD > "$log" 2>&1 || true
    seconds=$(( $(date +%s) - start ))

    bench=$(grep "^BENCH \(PASS\|FAIL\)" "$log" | tail -n 1 || true)
    lists=$(grep "^LISTS \(PASS\|FAIL\)" "$log" | tail -n 1 || true)
    summary=$(grep "^LISTS SUMMARY" "$log" | tail -n 1 | sed 's/^LISTS SUMMARY //' || true)
    grep "^LISTS ERROR" "$log" | head -n 4 || true
    [ -n "$bench" ] || bench="BENCH FAIL no verdict"
    [ -n "$lists" ] || lists="LISTS FAIL no verdict"
    echo "$lists | $bench | $summary ($args, ${seconds} s)"
    case "$lists $bench" in
        "LISTS PASS BENCH PASS") ;;
        *) status=1 ;;
    esac
done

exit $status
