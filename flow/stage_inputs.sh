#!/usr/bin/env bash
# ============================================================================
# stage_inputs.sh   Content hash of a flow stage's inputs
# ============================================================================
#
# Usage: stage_inputs.sh STAMP [NAME=VALUE ...] -- FILE_OR_DIR ...
#
# The stamp is rewritten only when the hashes differ, so that make redoes a
# stage when the content of its inputs changes and never for a new date.

set -euo pipefail

stamp=$1
shift

{
  while [[ $# -gt 0 && $1 != "--" ]]; do
    echo "setting $1"
    shift
  done
  shift

  echo "tool $(yosys -V 2>/dev/null | head -1)"
  echo "tool $(openroad -version 2>/dev/null | head -1)"

  for input in "$@"; do
    if [[ -d $input ]]; then
      find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
    else
      sha256sum "$input"
    fi
  done
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv -f "$stamp.new" "$stamp"
fi
