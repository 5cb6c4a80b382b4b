#!/usr/bin/env bash
# Writes the hash of the named files (and of STAMP_TEXT) to STAMP, only when it changes
set -euo pipefail

stamp=$1
shift
hash=$( { printf '%s\n' "${STAMP_TEXT:-}"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
fi
