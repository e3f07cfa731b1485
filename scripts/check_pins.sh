#!/bin/bash
# ============================================================================
# check_pins.sh : pin checks in every testbench run of one view
# ============================================================================

set -uo pipefail

if test $# -lt 5; then
  echo "usage: check_pins.sh VIEW FOLDER RUNS DEFINE FILE..." >&2
  exit 2
fi
view=$1
folder=$2
runs=$3
define=$4
shift 4
for file in "$@"; do
  test -s "$file" || { echo "missing $file"; exit 2; }
done
rm -rf "$folder"
mkdir -p "$folder"
printf '%s\n' "$define" "$@" > "$folder/files.f"

# A run's plusargs are joined by commas
status=0
for run in $runs; do
  log=$folder/$run.log
  "$(dirname "$0")/simulate.sh" "$folder/files.f" fmb_tb 1 ${run//,/ } > "$log" 2>&1 || status=1
  grep -q '^BENCH PASS' "$log" || status=1
  echo "$view $run: $(grep -h -e '^BENCH' -e 'pin checks:' -e 'PIN CHECK' "$log" | head -n 4 | tr '\n' ' ')"
done

exit $status
