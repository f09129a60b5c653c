#!/usr/bin/env bash
# ============================================================================
# run_sweep.sh -- one sweep-data proof of one bank
# ============================================================================
# Usage: formal/run_sweep.sh BANK VARIANT pass|fail [FOLDER] [ASSERTION]
# Exits 0 only when the proof ended as expected: a pass by k-induction, or a
# counterexample from the base case, whose failed assertion must match
# ASSERTION where one is given. An error or a time-out exits 1.

set -eo pipefail

bank=$1
variant=$2
expect=$3
root=${4:-build/formal/sweep}
assertion=${5:-}
folder=$root/bank${bank}_$variant
repo=$(pwd)

mkdir -p "$folder"
export SWEEP_BANK=$bank SWEEP_DIR=$folder SWEEP_VARIANT=$variant SWEEP_SOURCE=$folder/bank.sv

# prepared bank, miter and shared registers
python3 formal/sweep_miter.py source --variant "$variant" --rtl rtl/bank.sv --out "$folder/bank.sv"
yosys -q -l "$folder/prep.log" -c formal/bank_prep.tcl > /dev/null
python3 formal/sweep_miter.py miter --bank "$folder/bank.json" --package rtl/tx_sched_pkg.sv \
  --variant "$variant" --out "$folder/miter_$variant.sv"
yosys -q -l "$folder/merge_$variant.log" -y formal/merge_banks.py > /dev/null

# proof
start=$(date +%s)
status=0
(cd "$folder" && sby -f -d proof "$repo/formal/sweep.sby" "$variant") > "$folder/$variant.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
result=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$folder/$variant.log" | tail -1 || true)
failed=$(grep -o 'failed assertion [^ ]*' "$folder/$variant.log" | sort -u | tr '\n' ' ' || true)

# An induction counterexample may start from an unreachable state, so only
# the base case names the assertion that a bad input breaks.
reached=$(awk '/counterexample trace \[/ { base = /\[basecase\]/; next }
               base && match($0, /failed assertion [^ ]*/) { print substr($0, RSTART, RLENGTH) }' \
          "$folder/$variant.log" | sort -u | tr '\n' ' ')

if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q "successful proof by k-induction" "$folder/$variant.log"; then
  echo "sweep proof bank $bank $variant: PASS by k-induction, $seconds s"
  exit 0
fi
if [ "$expect" = fail ] && [ "$status" -eq 2 ] && [ -n "$reached" ] \
   && { [ -z "$assertion" ] || grep -Eq "failed assertion [^ ]*($assertion)" <<< "$reached"; }; then
  echo "sweep proof bank $bank $variant: FAIL as expected, $seconds s, $reached"
  exit 0
fi
echo "sweep proof bank $bank $variant: expected $expect, got '${result:-no result}' (sby exit $status), $seconds s ${failed}"
echo "  see $folder/$variant.log"
exit 1
