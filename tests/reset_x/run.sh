#!/bin/sh
# ==============================================================================
# run.sh  Four-state reset simulation of pts in Icarus
# ==============================================================================
set -eu

fail() {
    echo "RESET_X FAIL $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

# The apt build (12.0) is used. Icarus 13.0 stops at rtl/pts_ingest.sv line 252,
# where an enum variable takes a conditional of two enum constants.
IVERILOG=${IVERILOG:-/usr/bin/iverilog}
VVP=${VVP:-/usr/bin/vvp}
OUT=${OUT:-build/reset_x}

for tool in "$IVERILOG" "$VVP" python3; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
MODELS="$LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v
        $LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json cannot be read"
BENCH=tests/reset_x/pts_reset_x_tb.sv

for file in $MODELS $RTL $BENCH; do
    [ -f "$file" ] || fail "file $file not found"
done

if [ $# -gt 1 ]; then
    fail "takes at most one plusargs file"
fi
if [ $# -eq 1 ]; then
    [ -f "$1" ] || fail "plusargs file $1 not found"
    RUNS=$(basename "$1" .plusargs)
else
    RUNS="power_up mid_traffic_scoring mid_traffic_accepting"
fi

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------
mkdir -p "$OUT"
"$IVERILOG" -V 2>&1 | head -n 1

# FUNCTIONAL selects the macro model without timing checks.
if ! "$IVERILOG" -g2012 -DFUNCTIONAL -s pts_reset_x_tb -o "$OUT/pts_reset_x.vvp" \
        $MODELS $RTL $BENCH > "$OUT/compile.log" 2>&1; then
    grep -i "error" "$OUT/compile.log" | head -n 20
    fail "compile, see $OUT/compile.log"
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
plusargs_of() {
    case $1 in
        power_up)               echo "+test=power_up +seed=1" ;;
        mid_traffic_scoring)    echo "+test=mid_traffic +seed=1 +reset_at=1100" ;;
        mid_traffic_accepting)  echo "+test=mid_traffic +seed=2 +reset_at=1276" ;;
        *)                      tr '\n' ' ' < "$2" ;;
    esac
}

status=0
for run in $RUNS; do
    args=$(plusargs_of "$run" "${1:-}")
    start=$(date +%s)
    "$VVP" -n "$OUT/pts_reset_x.vvp" $args > "$OUT/$run.log" 2>&1 || true
    seconds=$(( $(date +%s) - start ))

    # RTL assertions print ERROR lines of their own.
    verdict=$(grep "^RESET_X \(PASS\|FAIL\)" "$OUT/$run.log" | tail -n 1 || true)
    asserts=$(grep -c "^ERROR" "$OUT/$run.log" || true)
    grep "^RESET_X \(ERROR\|reset\)" "$OUT/$run.log" | head -n 8 || true
    if [ -z "$verdict" ]; then
        verdict="RESET_X FAIL $run gave no verdict"
    elif [ "$asserts" -gt 0 ]; then
        verdict="RESET_X FAIL $run with $asserts RTL assertion errors"
    fi
    echo "$verdict ($args, ${seconds} s)"
    case $verdict in
        "RESET_X PASS"*) ;;
        *) status=1 ;;
    esac
done

exit $status
