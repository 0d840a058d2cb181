#!/usr/bin/env bash
# ============================================================================
# reset_x.sh   Four-state reset simulation of the top RTL
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out="${CHECK_OUT:-build/own-checks}/reset_x"
mkdir -p "$out"

fail() {
  echo "reset_x: $*  FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The kit's clock gate and the memories need models of their own in Icarus
sources=(tb/cells/ICGx1_ASAP7_75t_L.sv rtl/macros/*.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)

# A file named on the command line stands in for the source of the same name
for replacement in "$@"; do
  [[ -f $replacement ]] || fail "no file $replacement"
  found=0
  for index in "${!sources[@]}"; do
    if [[ $(basename "${sources[$index]}") == "$(basename "$replacement")" ]]; then
      sources[index]=$replacement
      found=1
    fi
  done
  ((found)) || fail "$replacement replaces no source"
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -gsupported-assertions -s reset_x_tb -o "$out/reset_x.vvp" \
  tests/reset_x_tb.sv "${sources[@]}" > "$out/compile.log" 2>&1 \
  || fail "Icarus could not compile the RTL, see $out/compile.log"
vvp -n "$out/reset_x.vvp" > "$out/reset_x.log" 2>&1 \
  || fail "the simulation stopped, see $out/reset_x.log"

grep ' is [xz], first at ' "$out/reset_x.log" || true
summary=$(grep '^RESET X' "$out/reset_x.log") || fail "the simulation gave no result, see $out/reset_x.log"
read -r _ _ samples _ unknown _ <<< "$summary"
((samples > 0)) || fail "no output was sampled"
if ((unknown > 0)); then
  fail "$unknown unknown control bits in $samples samples after reset, limit 0"
fi
echo "reset_x: 0 unknown control bits in $samples samples, 50 cycles of each clock  PASS"
