#!/usr/bin/env bash
# ============================================================================
# check_route.sh -- router violations and unrouted nets of a route log
# ============================================================================
# Usage: check_route.sh ROUTE_LOG
set -euo pipefail
log=${1:?usage: check_route.sh ROUTE_LOG}

if [ ! -s "$log" ]; then
    echo "route check: no log $log"
    exit 1
fi

violations=$(awk '/Number of violations = / {value = $NF} END {sub(/\.$/, "", value); print value}' "$log")
unrouted=$(awk '/^unrouted nets / {value = $3} END {print value}' "$log")

for figure in "$violations" "$unrouted"; do
    if ! [[ $figure =~ ^[0-9]+$ ]]; then
        echo "route check: unreadable figure '$figure' in $log"
        exit 1
    fi
done

printf 'route check: %s router violations, %s unrouted nets (%s)\n' "$violations" "$unrouted" "$log"
[ "$violations" -eq 0 ] && [ "$unrouted" -eq 0 ]
