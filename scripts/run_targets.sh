#!/bin/bash
# ============================================================================
# run_targets.sh : every make target run, each failure listed
# ============================================================================

set -uo pipefail

if test $# -lt 2; then
  echo "usage: run_targets.sh MAKE TARGET..." >&2
  exit 2
fi
make_command=$1
shift

# One failure must not hide another, so every target runs
failed=()
for target in "$@"; do
  $make_command --no-print-directory "$target" || failed+=("$target")
done

if test ${#failed[@]} -gt 0; then
  echo "failed: ${failed[*]}"
  exit 1
fi
