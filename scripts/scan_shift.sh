#!/bin/bash
# ============================================================================
# scan_shift.sh : pattern shifted through every chain of a netlist
# ============================================================================

set -uo pipefail

# The simulator's filter comes from the make include of the tools, and the
# file list's defines and models from the Makefile
: "${SIMULATION_PLAIN:?names the filter of error lines}"
defines=${SCAN_DEFINES:-}
models=${SCAN_MODELS:-}

if test $# -lt 3; then
  echo "usage: scan_shift.sh LEVEL FOLDER NETLIST..." >&2
  exit 2
fi
level=$1
folder=$2
shift 2
for file in "$@"; do
  test -s "$file" || { echo "missing $file"; exit 2; }
done
scripts=$(dirname "$0")

# Copies of the netlists, since the layout may rewrite them during a run
rm -rf "$folder"
mkdir -p "$folder/files"
netlists=()
for file in "$@"; do
  copy=$folder/files/$(echo "$file" | tr / _)
  cp "$file" "$copy"
  netlists+=("$copy")
done

# Chains traced, then shifted with captures between full loads. A bank that
# reads or writes, or whose A_BIST_EN changes, in any of those cycles fails.
python3 -B "$scripts/scan_chains.py" --top "$level" --report "$folder/chains.txt" --plusargs "$folder/lengths.f" \
  "${netlists[@]}" > "$folder/trace.log" 2>&1
result=$?
cat "$folder/trace.log"
test $result -eq 0 || exit 1

printf '%s\n' $defines $models "${netlists[@]}" "$scripts/scan_shift_tb.sv" > "$folder/files.f"
cat "$folder/lengths.f" >> "$folder/files.f"
"$scripts/simulate.sh" "$folder/files.f" scan_shift_tb 1 > "$folder/shift.log" 2>&1
result=$?
grep -h -e '^chain' -e '^bank' -e 'SCAN SHIFT' "$folder/shift.log" | grep -v -e ' left after ' -e '^bank [^ ]*: [^0-9]' \
  | eval "$SIMULATION_PLAIN"
grep -q 'SCAN SHIFT PASS' "$folder/shift.log" && test $result -eq 0
