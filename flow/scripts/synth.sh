#!/bin/sh
# ==============================================================================
# synth.sh  ORFS synthesis into the build folder
# ==============================================================================
set -eu

work=build/orfs
results=$work/results/$PLATFORM/$DESIGN_NICKNAME/base

# ORFS judges by date, so its folders are cleared to force a fresh run.
rm -rf $work/results/$PLATFORM/$DESIGN_NICKNAME $work/logs/$PLATFORM/$DESIGN_NICKNAME \
       $work/objects/$PLATFORM/$DESIGN_NICKNAME $work/reports/$PLATFORM/$DESIGN_NICKNAME

TMPDIR=/tmp make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$PWD/$work" \
    NUM_CORES="$NUM_CORES" \
    PEAK_DEPTH="$PEAK_DEPTH" \
    "$PWD/$results/1_2_yosys.v"

mkdir -p build/$DESIGN_NAME/logs build/$DESIGN_NAME/reports
cp $results/1_2_yosys.v build/$DESIGN_NAME/1_synth.v
cp $work/logs/$PLATFORM/$DESIGN_NICKNAME/base/1_2_yosys.log build/$DESIGN_NAME/logs/1_2_yosys.log
cp $work/reports/$PLATFORM/$DESIGN_NICKNAME/base/synth_stat.txt build/$DESIGN_NAME/reports/synth_stat.txt

openroad -exit -no_init -threads "$NUM_CORES" flow/scripts/count_cells.tcl
