#!/bin/sh
# ==============================================================================
# run.sh  Four-state reset simulation of pts in Icarus
# ==============================================================================
set -eu

fail() {
    echo "RESET_X FAIL $*"
    exit 1
}

NETLIST=
PLUSARGS=
while [ $# -gt 0 ]; do
    case $1 in
        --netlist)  NETLIST=$2; shift 2 ;;
        -*)         fail "unknown option $1 (run.sh [--netlist NETLIST|placed] [PLUSARGS_FILE])" ;;
        *)          [ -z "$PLUSARGS" ] || fail "takes at most one plusargs file"
                    PLUSARGS=$1; shift ;;
    esac
done

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

# The RTL runs in the apt build (12.0). Icarus 13.0 stops at rtl/pts_ingest.sv
# line 252, where an enum variable takes a conditional of two enum constants.
# A netlist needs 13 or later, because 12 leaves the timing-check copies of
# every flip-flop pin undriven.
if [ -z "$NETLIST" ]; then
    IVERILOG=${IVERILOG:-/usr/bin/iverilog}
    VVP=${VVP:-/usr/bin/vvp}
    OUT=${OUT:-build/reset_x}
else
    IVERILOG=${IVERILOG:-iverilog}
    VVP=${VVP:-vvp}
    OUT=${OUT:-build/reset_x_netlist}
fi
for tool in "$IVERILOG" "$VVP" python3; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
done
version=$("$IVERILOG" -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] || fail "$IVERILOG gives no Icarus version"
if [ -n "$NETLIST" ] && [ "$version" -lt 13 ]; then
    fail "$IVERILOG is Icarus $version, a netlist needs 13 or later"
fi
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$OUT"

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
MODELS="$LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v
        $LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
BENCH=tests/reset_x/pts_reset_x_tb.sv

# FUNCTIONAL selects the macro model without timing checks.
FLAGS="-g2012 -DFUNCTIONAL"
if [ -z "$NETLIST" ]; then
    DESIGN=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json cannot be read"
else
    if [ "$NETLIST" = placed ]; then
        ODB=${ODB:-build/pts/3_place.odb}
        [ -f "$ODB" ] || fail "database $ODB not found"
        command -v openroad > /dev/null || fail "tool openroad not found"
        NETLIST=$OUT/pts.v
        ODB=$ODB NETLIST=$NETLIST openroad -exit -no_init -threads 1 tests/scan_shift/write_netlist.tcl \
            > "$OUT/write_netlist.log" 2>&1 || fail "write_verilog, see $OUT/write_netlist.log"
    fi
    [ -f "$NETLIST" ] || fail "netlist $NETLIST not found"
    python3 tests/scan_shift/flop_delays.py "$NETLIST" dut "$OUT" > /dev/null \
        || fail "no clock-to-Q annotation for $NETLIST"
    DESIGN=$NETLIST
    FLAGS="$FLAGS -gspecify -DNETLIST -I $OUT"
fi
for file in $MODELS $DESIGN $BENCH; do
    [ -f "$file" ] || fail "file $file not found"
done

if [ -n "$PLUSARGS" ]; then
    [ -f "$PLUSARGS" ] || fail "plusargs file $PLUSARGS not found"
    RUNS=$(basename "$PLUSARGS" .plusargs)
else
    RUNS="power_up first_pixel mid_traffic_scoring mid_traffic_accepting"
fi

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------
"$IVERILOG" -V 2>&1 | head -n 1
if ! "$IVERILOG" $FLAGS -s pts_reset_x_tb -o "$OUT/pts_reset_x.vvp" \
        $MODELS $DESIGN $BENCH > "$OUT/compile.log" 2>&1; then
    grep -i "error" "$OUT/compile.log" | head -n 20
    fail "compile, see $OUT/compile.log"
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
plusargs_of() {
    case $1 in
        power_up)               echo "+test=power_up +seed=1" ;;
        first_pixel)            echo "+test=first_pixel +seed=3" ;;
        mid_traffic_scoring)    echo "+test=mid_traffic +seed=1 +reset_at=1100" ;;
        mid_traffic_accepting)  echo "+test=mid_traffic +seed=2 +reset_at=1276" ;;
        *)                      tr '\n' ' ' < "$PLUSARGS" ;;
    esac
}

status=0
for run in $RUNS; do
    args=$(plusargs_of "$run")
    start=$(date +%s)
    "$VVP" -n "$OUT/pts_reset_x.vvp" $args > "$OUT/$run.log" 2>&1 || true
    seconds=$(( $(date +%s) - start ))

    # RTL assertions and the SDF reader print ERROR lines of their own.
    verdict=$(grep "^RESET_X \(PASS\|FAIL\)" "$OUT/$run.log" | tail -n 1 || true)
    errors=$(grep -c "^\(ERROR\|SDF ERROR\)" "$OUT/$run.log" || true)
    grep "^RESET_X \(ERROR\|reset\)" "$OUT/$run.log" | head -n 8 || true
    if [ -z "$verdict" ]; then
        verdict="RESET_X FAIL $run gave no verdict"
    elif [ "$errors" -gt 0 ]; then
        verdict="RESET_X FAIL $run with $errors assertion or SDF errors"
    fi
    echo "$verdict ($args, ${seconds} s)"
    case $verdict in
        "RESET_X PASS"*) ;;
        *) status=1 ;;
    esac
done

exit $status
