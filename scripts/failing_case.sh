#!/bin/bash
# ============================================================================
# failing_case.sh : one check run on a case it must fail
# ============================================================================

set -uo pipefail

usage="usage: failing_case.sh [--report FILE]... [--show PATTERN]... [--quiet] [--nonzero] [--append] [--lines-later] CHECK CASE LOG COMMAND..."
reports=()
patterns=()
quiet=0
nonzero=0
append=0
lines=1
while test $# -gt 0; do
  case $1 in
    --report)      reports+=("$2"); shift 2 ;;
    --show)        patterns+=(-e "$2"); shift 2 ;;
    --quiet)       quiet=1; shift ;;
    --nonzero)     nonzero=1; shift ;;
    --append)      append=1; shift ;;
    --lines-later) lines=0; shift ;;
    --*)           echo "$usage" >&2; exit 2 ;;
    *)             break ;;
  esac
done
if test $# -lt 4; then
  echo "$usage" >&2
  exit 2
fi
check=$1
case_folder=$2
log=$3
shift 3
test ${#reports[@]} -gt 0 || reports=("$log")
expected=$case_folder/expected.txt
test -s "$expected" || { echo "missing $expected"; exit 1; }
mkdir -p "$(dirname "$log")"

# Run, and show its output where no verdict lines are picked
"$@" > "$log.run" 2>&1
status=$?
test ${#patterns[@]} -gt 0 || test $quiet -eq 1 || cat "$log.run"
if test $append -eq 1; then
  cat "$log.run" >> "$log"
  rm -f "$log.run"
else
  mv "$log.run" "$log"
fi
test ${#patterns[@]} -eq 0 || grep -h "${patterns[@]}" "${reports[@]}" 2>/dev/null

# The check must fail, and exit 1 unless any failure is allowed
if test $status -eq 0 || { test $nonzero -eq 0 && test $status -ne 1; }; then
  test ${#patterns[@]} -gt 0 || test $quiet -eq 1 && tail -n 20 "$log"
  if test $status -eq 0; then
    echo "the $check passed the case $case_folder"
  else
    echo "the $check could not run the case $case_folder (exit $status)"
  fi
  exit 1
fi

# Every expected line in one of the reports
if test $lines -eq 1; then
  grep -v -e '^#' -e '^$' "$expected" | while read -r line; do
    grep -qsF -- "$line" "${reports[@]}" || { echo "missing in ${reports[*]}: $line"; exit 1; }
  done || exit 1
  echo "$check detected $case_folder"
fi
