#!/usr/bin/env bash
# Runs one openroad stage: run_stage.sh STAGE INPUT_ODB OUTPUT_ODB
set -euo pipefail

stage=$1
export FLOW_INPUT=$2
export FLOW_OUTPUT=$3
export FLOW_DIR=$(dirname "$FLOW_OUTPUT")
mkdir -p "$FLOW_DIR"
rm -f "$FLOW_OUTPUT"

/usr/bin/time -f "$stage: %e s, %M kB" -o "$FLOW_DIR/time.txt" \
    openroad -no_init -no_splash -threads "$FLOW_THREADS" -exit "flow/scripts/$stage.tcl" \
    > "$FLOW_DIR/$stage.log" 2>&1 || {
    tail -n 30 "$FLOW_DIR/$stage.log"
    # A database saved before the failure is kept aside, so that make does not take the stage as done.
    if [ -f "$FLOW_OUTPUT" ]; then
        mv "$FLOW_OUTPUT" "$FLOW_OUTPUT.failed"
    fi
    echo "stage $stage failed, see $FLOW_DIR/$stage.log"
    exit 1
}
test -f "$FLOW_OUTPUT"
cat "$FLOW_DIR/time.txt"
