#!/usr/bin/env bash
# ============================================================================
# check_layout_timing.sh -- setup and hold of the last layout stage
# ============================================================================
# Usage: check_layout_timing.sh REPORT_LOG
# The log is the stage report's; a missing log or figure fails the check.
set -euo pipefail
log=${1:?usage: check_layout_timing.sh REPORT_LOG}

if [ ! -s "$log" ]; then
    echo "layout timing: no report log $log"
    exit 1
fi

setup=$(awk '/^worst slack max / {value = $4} END {print value}' "$log")
hold=$(awk '/^worst slack min / {value = $4} END {print value}' "$log")
total=$(awk '/^tns max / {value = $3} END {print value}' "$log")

for figure in "$setup" "$hold" "$total"; do
    if ! [[ $figure =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "layout timing: unreadable figure '$figure' in $log"
        exit 1
    fi
done

printf 'layout timing: setup WNS %s ps, TNS %s ps, hold WNS %s ps (%s)\n' "$setup" "$total" "$hold" "$log"
awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit (setup < 0 || hold < 0) ? 1 : 0 }'
