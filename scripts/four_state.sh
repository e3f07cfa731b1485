#!/bin/bash
# ============================================================================
# four_state.sh : control outputs of fmb_top known after reset
# ============================================================================

set -uo pipefail

# The simulator's filter comes from the make include of the tools, and
# simulate.sh takes its command from there
: "${SIMULATION_PLAIN:?names the filter of error lines}"

if test $# -lt 4; then
  echo "usage: four_state.sh NAME FOLDER SEEDS FILE..." >&2
  exit 2
fi
name=$1
folder=$2
seeds=$3
shift 3
for file in "$@"; do
  test -s "$file" || { echo "missing $file"; exit 2; }
done

# Files built under build/ are copied, since the layout may rewrite them
# during a run
rm -rf "$folder"
mkdir -p "$folder/files"
for file in "$@"; do
  case $file in
    build/*) copy=$folder/files/$(echo "$file" | tr / _); cp "$file" "$copy"; echo "$copy" ;;
    *)       echo "$file" ;;
  esac
done > "$folder/files.f"
echo "$(dirname "$0")/four_state_tb.sv" >> "$folder/files.f"

# One run a seed
status=0
for seed in $seeds; do
  log=$folder/seed$seed.log
  "$(dirname "$0")/simulate.sh" "$folder/files.f" four_state_tb "$seed" > "$log" 2>&1
  result=$?
  verdict=$(grep -h 'FOUR-STATE' "$log" | tail -n 1 | eval "$SIMULATION_PLAIN")
  echo "four-state $name, seed $seed: ${verdict:-no verdict (exit $result), see $log}"
  grep -h '^UNKNOWN' "$log"
  case "$verdict" in
    "FOUR-STATE PASS"*) test $result -eq 0 || status=1 ;;
    *)                  status=1 ;;
  esac
done

exit $status
