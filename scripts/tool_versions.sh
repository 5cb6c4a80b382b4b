#!/usr/bin/env bash
# Versions of the tools that build and sign off the block, for a release's run record.
# The flow scripts have no version file, so their platform and scripts are named by a digest of their files.
# Usage: tool_versions.sh [SIGNOFF_REPORT]  (a sign-off report.json, whose version field names the sign-off)
set -euo pipefail

report=${1:-build/signoff_full/report.json}

version() {
    local name=$1
    shift
    local line
    # iverilog -V exits 1 without a source file, so the line is judged, not the status
    line=$("$@" 2>&1 | grep -m1 -v '^$' || true)
    if [ -z "$line" ] || ! command -v "$1" > /dev/null; then
        echo "$name: no version from \"$*\"" >&2
        exit 1
    fi
    printf '%-12s %s\n' "$name" "$line"
}

version OpenROAD openroad -version
version OpenSTA sta -version
version Yosys yosys -V
version Verilator verilator --version
version Icarus iverilog -V
version KLayout klayout -v

: "${FLOW_HOME:?FLOW_HOME is not set}"
flow_digest=$(cd "$FLOW_HOME" && find Makefile scripts platforms/asap7 -type f -print0 | sort -z \
    | xargs -0 sha256sum | sha256sum | cut -c1-16)
printf '%-12s %s\n' ORFS "$FLOW_HOME, files of Makefile, scripts and platforms/asap7: SHA-256 $flow_digest"

if [ ! -f "$report" ]; then
    echo "signoff: no report $report" >&2
    exit 1
fi
signoff_version=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["version"])' "$report")
printf '%-12s %s\n' signoff "$signoff_version (from $report)"
