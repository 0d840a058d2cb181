#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh   Scan shift simulation through every chain
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

level="${1:-${LEVEL:-}}"
flow="${FLOW_OUT:-build/flow}"
out="${CHECK_OUT:-build/own-checks}/scan_shift/$level"
kit_models="$FLOW_HOME/platforms/asap7/verilog/stdcell"

fail() {
  echo "scan_shift $level: $*  FAIL"
  exit 1
}

case "$level" in
  sxr_slice)   width=2  ;;
  qinling_sxr) width=12 ;;
  *)           fail "LEVEL must be sxr_slice or qinling_sxr" ;;
esac
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Chains are stitched in global placement (stage 5), so the routed
# database (final.odb) is taken where the level has one, and otherwise the
# latest checkpoint from stage 5 on. Two stages share number 9 (global
# routing, then its hold stage, 9_hold); the glob lists 9_groute first,
# so a tie goes to the later file. Number 10 is shared by the route and the
# ECO stage after it, whose order the glob does not follow: the top's port
# buffers on scan inputs came in the ECO stage, so final.odb is what counts.
latest_stitched() {
  local best="" stage=0 file number
  if [[ -f $flow/$1/final.odb ]]; then
    echo "$flow/$1/final.odb"
    return
  fi
  for file in "$flow/$1"/[0-9]*_*.odb; do
    [[ $(basename "$file") =~ ^([0-9]+)_[a-z_]+\.odb$ ]] || continue
    number=${BASH_REMATCH[1]}
    if ((number >= 5 && number >= stage)); then
      best=$file
      stage=$number
    fi
  done
  echo "$best"
}

write_netlist() {
  local checkpoint="$1" netlist="$2"
  echo "read_db $checkpoint" > "$netlist.tcl"
  echo "write_verilog $netlist" >> "$netlist.tcl"
  openroad -no_init -no_splash -threads 1 -exit "$netlist.tcl" > "$netlist.log" 2>&1 \
    || fail "write_verilog from $checkpoint stopped, see $netlist.log"
}

# A netlist and chain report given from outside replace the level's own
checkpoint="${CHECKPOINT:-$(latest_stitched "$level")}"
netlist="${NETLIST:-}"
report="${CHAIN_REPORT:-$flow/$level/reports/scan_chains.txt}"
if [[ -z $netlist ]]; then
  [[ -n $checkpoint ]] || fail "no checkpoint with chains in $flow/$level"
  netlist="$out/$level.v"
  write_netlist "$checkpoint" "$netlist"
fi
[[ -f $report ]] || fail "no chain report $report"
sources=("$netlist")

# Chain index, length and inversion, from the flow's report
chains="$out/chains.txt"
awk 'NR > 1 { print $1, $5, ($6 == "inverted") }' "$report" > "$chains"

# At the top, chains 0 to 7 run through the slices, and slice S chain C is
# top chain 2S + C. The slice netlist is linked in, so that all twelve
# chains shift through both levels' netlists (about 15 minutes in Icarus).
# LINK_SLICE=0 leaves the slice a stub of its ports for a quick look at the
# top's own four chains, which is no check of the other eight.
if [[ $level == qinling_sxr ]]; then
  slice_netlist="${SLICE_NETLIST:-}"
  if [[ -z $slice_netlist ]]; then
    slice_checkpoint="$(latest_stitched sxr_slice)"
    [[ -n $slice_checkpoint ]] || fail "no slice checkpoint with chains"
    slice_netlist="$out/sxr_slice.v"
    write_netlist "$slice_checkpoint" "$slice_netlist"
  fi
  if [[ ${LINK_SLICE:-1} == 1 ]]; then
    sources+=("$slice_netlist")
    for slice in 0 1 2 3; do
      awk -v slice="$slice" 'NR > 1 { print 2 * slice + $1, $5, ($6 == "inverted") }' \
        "$flow/sxr_slice/reports/scan_chains.txt" >> "$chains"
    done
  else
    awk '/^ wire / { exit } { print } END { print "endmodule" }' "$slice_netlist" > "$out/sxr_slice_ports.v"
    sources+=("$out/sxr_slice_ports.v")
  fi
fi
expected=$(wc -l < "$chains")
((expected > 0)) || fail "the chain report $report lists no chain"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only. The copy takes the LVT and SLVT names, and
# each flop and latch output gets 100 ps of delay, so that every flop samples
# before any output changes, however many zero-delay clock buffers and gates
# stand in front of it.
models="$out/cells"
mkdir -p "$models"
for file in "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v "$kit_models"/empty.v; do
  name=$(basename "$file" .v)
  for vt in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.1 (\2, /' \
        "$file" > "$models/${name}_$vt.v"
  done
done
sources+=("$models"/*.v rtl/macros/*.sv)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

defines=(-DSCAN_WIDTH="$width" -DDUT="$level")
[[ $level == qinling_sxr ]] && defines+=(-DAPB_CLOCK)

iverilog -g2012 -gno-assertions "${defines[@]}" -s scan_shift_tb -o "$out/shift.vvp" \
  tests/scan_shift_tb.sv "${sources[@]}" > "$out/compile.log" 2>&1 \
  || fail "Icarus could not compile the netlist, see $out/compile.log"
vvp -n "$out/shift.vvp" +chains="$chains" > "$out/shift.log" 2>&1 \
  || fail "the simulation stopped, see $out/shift.log"

grep '^chain ' "$out/shift.log" || true
summary=$(grep '^SCAN SHIFT' "$out/shift.log") || fail "the simulation gave no result, see $out/shift.log"
read -r _ _ checked _ failing _ <<< "$summary"
if ((checked != expected || failing != 0)); then
  fail "$failing of $checked chains failing, $expected listed"
fi
judged="${NETLIST:-$checkpoint}"
echo "scan_shift $level: $checked chains of $judged, 0 failing  PASS"
