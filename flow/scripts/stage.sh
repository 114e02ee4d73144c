#!/bin/sh
# ==============================================================================
# stage.sh  Runs a flow stage when the content of its inputs changed
# ==============================================================================
set -eu

# stage.sh OUTPUT LOG "INPUT FILES" "SETTINGS" COMMAND...
output=$1
log=$2
inputs=$3
settings=$4
shift 4

# The sums of the inputs, the settings and the command line are kept beside
# the output. A stage whose sums match its last successful run is skipped, so
# a file that was touched but not changed does not start the flow again.
sums="$output.inputs.sha256"

for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "stage $output: input $input is missing" >&2
        exit 1
    fi
done

# The thread count is left out of the sums: run P5 gave the same figures
# at 2 and 6 threads, and a check run with fewer threads must not rebuild.
command=$(printf '%s' "$*" | sed 's/ -threads [0-9]*//')
current=$(sha256sum $inputs; printf 'settings %s\ncommand %s\n' "$settings" "$command")

if [ -f "$output" ] && [ -f "$sums" ] && [ "$(cat "$sums")" = "$current" ]; then
    echo "$output is up to date"
    exit 0
fi

rm -f "$sums"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
echo "$output: running, log in $log"

start=$(date +%s)
status=0
"$@" > "$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
echo "stage $(basename "$output") took $elapsed s, exit $status" | tee -a "$log"

if [ $status -ne 0 ]; then
    tail -n 30 "$log" >&2
    exit $status
fi

printf '%s\n' "$current" > "$sums"
