#!/bin/sh
# ==============================================================================
# stream.sh  GDS of the routed design through KLayout
# ==============================================================================
set -eu

# stream.sh BUILD_FOLDER GDS_FILES...
# The folder is resolved first, because build/ is a link and the technology
# file's relative LEF paths must count from the DEF's real folder.
build=$(realpath "$1")
shift

python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template      "$KLAYOUT_TECH_FILE" \
    --output        "$build/klayout.lyt" \
    --lef-files     $TECH_LEF $SC_LEF $ADDITIONAL_LEFS \
    --reference-dir "$build" \
    --map-files     "$PLATFORM_DIR/sg13g2.map"

klayout -zz \
    -rd design_name="$DESIGN_NAME" \
    -rd in_def="$build/6_final.def" \
    -rd in_files="$*" \
    -rd seal_file="" \
    -rd out_file="$build/6_final.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="$PLATFORM_DIR/sg13g2.map" \
    -r "$FLOW_HOME/util/def2stream.py"
