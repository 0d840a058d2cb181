#!/usr/bin/env bash
# ============================================================================
# run_stage.sh   Run one flow stage with its log and runtime
# ============================================================================
#
# Usage: run_stage.sh OUT STAGE COMMAND ...

set -uo pipefail

out=$1
stage=$2
shift 2
mkdir -p "$out/logs" "$out/reports"

echo "flow: $stage in $out"
start=$(date +%s)
"$@" > "$out/logs/$stage.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

if [[ $status -ne 0 ]]; then
  tail -n 30 "$out/logs/$stage.log" >&2
  echo "flow: $stage failed with status $status after $elapsed s, see $out/logs/$stage.log" >&2
  exit "$status"
fi

printf "%-14s %6d s\n" "$stage" "$elapsed" > "$out/reports/runtime_$stage.txt"
echo "flow: $stage done in $elapsed s"
