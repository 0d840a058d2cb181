#!/usr/bin/env bash
# ============================================================================
# ci.sh   Checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# Sign-off verdict lines must say PASS or PARTIAL
verdict() {
  local log="$1"
  shift
  "$@" | tee "$log.raw"
  grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log.raw"
}

# Function: lock, design, bench, coverage and mutants
step slice_function verdict "$out/slice_function" \
  signoff run signoff/sxr_slice.toml --only lock,design,bench,coverage -j "$threads" \
  --out "$out/slice_function"

# The slice bench at its own pins, which sign-off does not run
step slice_bench make sim-slice TB_DIR="$out/bench" TB_THREADS="$threads"

# Slice flow through global placement; its stages stop on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an open supply pin
step slice_gplace make slice-gplace THREADS="$threads"
step top_synth make top-synth THREADS="$threads"

# CI has no routed slice. The top's function groups simulate the slice's
# RTL, and read only the ports of its model, here the synthesized netlist.
slice_model=build/flow/sxr_slice/1_synth.v
step top_function verdict "$out/top_function" \
  signoff run signoff/qinling_sxr.toml -D slice_model=$slice_model \
  --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/top_function"

# Early sign-off of each level's constraints and taps
step slice_early verdict "$out/slice_early" \
  signoff run signoff/sxr_slice.toml --early build/flow/sxr_slice/5_gplace.odb --out "$out/slice_early"
step top_early verdict "$out/top_early" \
  signoff run signoff/qinling_sxr.toml -D slice_model=$slice_model \
  --early build/flow/qinling_sxr/1_synth.v --out "$out/top_early"

# Floorplan and scan targets of the placed slice and the flow's settings
step floorplan_check make check-floorplan-ci THREADS="$threads"

echo
echo "$passed passed, $failed failed"
((failed == 0))
