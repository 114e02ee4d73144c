#!/bin/sh
# ==============================================================================
# run.sh  Scan shift simulation of a pts netlist in Icarus
# ==============================================================================
set -eu

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

LENGTHS=build/pts/reports/scan.txt
EXTRA=
NETLIST=
while [ $# -gt 0 ]; do
    case $1 in
        --lengths)  LENGTHS=$2; shift 2 ;;
        --plusargs) EXTRA=$2; shift 2 ;;
        -*)         fail "unknown option $1 (run.sh [--lengths FILE] [--plusargs FILE] [NETLIST])" ;;
        *)          NETLIST=$1; shift ;;
    esac
done
OUT=${OUT:-build/scan_shift}
mkdir -p "$OUT"

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

# Icarus 12 leaves the timing-check copies of the flip-flop pins undriven,
# which stops every flip-flop of the netlist, so 13 or later is needed.
IVERILOG=${IVERILOG:-iverilog}
VVP=${VVP:-vvp}
for tool in "$IVERILOG" "$VVP" python3; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
done
version=$("$IVERILOG" -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "$IVERILOG is not Icarus 13 or later"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
if [ -z "$NETLIST" ]; then
    ODB=${ODB:-build/pts/3_place.odb}
    [ -f "$ODB" ] || fail "database $ODB not found"
    command -v openroad > /dev/null || fail "tool openroad not found"
    NETLIST=$OUT/pts.v
    ODB=$ODB NETLIST=$NETLIST openroad -exit -no_init -threads 1 tests/scan_shift/write_netlist.tcl \
        > "$OUT/write_netlist.log" 2>&1 || fail "write_verilog, see $OUT/write_netlist.log"
fi
[ -f "$NETLIST" ] || fail "netlist $NETLIST not found"

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------
[ -f "$LENGTHS" ] || fail "chain report $LENGTHS not found"
if grep -v '^chain [0-9]* *[0-9]* flip-flops$' "$LENGTHS" | grep -q .; then
    fail "unparsed line in $LENGTHS: $(grep -v '^chain [0-9]* *[0-9]* flip-flops$' "$LENGTHS" | head -n 1)"
fi
LENGTH_ARGS=$(awk '{ printf "+length%d=%d ", $2, $3 }' "$LENGTHS")
chains=$(wc -l < "$LENGTHS")
[ "$chains" -eq 8 ] || fail "$LENGTHS lists $chains chains, not 8"
in_chains=$(awk '{ total += $3 } END { print total }' "$LENGTHS")

# ------------------------------------------------------------------------------
# Clock-to-Q annotation
# ------------------------------------------------------------------------------
flops=$(python3 tests/scan_shift/flop_delays.py "$NETLIST" dut "$OUT" | sed -n 's/^\([0-9]*\) flip-flops$/\1/p')
[ -n "$flops" ] || fail "no flip-flop count from $NETLIST"
echo "$flops flip-flops in $NETLIST, $in_chains in the chains of $LENGTHS"
[ "$flops" -eq "$in_chains" ] || fail "$((flops - in_chains)) flip-flops are on no chain"

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
MODELS="$LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v
        $LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
for file in $MODELS; do
    [ -f "$file" ] || fail "model $file not found"
done
"$IVERILOG" -V 2>&1 | head -n 1

start=$(date +%s)
"$IVERILOG" -g2012 -gspecify -DFUNCTIONAL -I "$OUT" -s pts_scan_shift_tb -o "$OUT/sim.vvp" \
    $MODELS "$NETLIST" tests/scan_shift/pts_scan_shift_tb.sv > "$OUT/compile.log" 2>&1 \
    || { grep -i error "$OUT/compile.log" | head -n 20; fail "compile, see $OUT/compile.log"; }

EXTRA_ARGS=
if [ -n "$EXTRA" ]; then
    [ -f "$EXTRA" ] || fail "plusargs file $EXTRA not found"
    EXTRA_ARGS=$(tr '\n' ' ' < "$EXTRA")
fi
"$VVP" -n "$OUT/sim.vvp" $LENGTH_ARGS $EXTRA_ARGS > "$OUT/sim.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))

grep "^SCAN \(RUN\|chain\|ERROR\)" "$OUT/sim.log" | head -n 40 || true
sdf_errors=$(grep -c "^SDF ERROR" "$OUT/sim.log" || true)
verdict=$(grep "^SCAN \(PASS\|FAIL\)" "$OUT/sim.log" | tail -n 1 || true)
[ "$sdf_errors" -eq 0 ] || fail "$sdf_errors clock-to-Q annotations failed, see $OUT/sim.log"
[ -n "$verdict" ] || fail "no verdict, see $OUT/sim.log"
echo "$verdict ($seconds s)"
case $verdict in
    "SCAN PASS") exit 0 ;;
    *)           exit 1 ;;
esac
