#!/bin/bash
# ============================================================================
# table_check.sh : check run that writes a table of results
# ============================================================================

set -uo pipefail

if test $# -lt 3; then
  echo "usage: table_check.sh TABLE LOG COMMAND..." >&2
  exit 2
fi
table=$1
log=$2
shift 2

# An old table must not stand for a run that ends before writing its own
mkdir -p "$(dirname "$table")" "$(dirname "$log")"
rm -f "$table"
"$@" > "$log" 2>&1
status=$?
if test -s "$table"; then
  cat "$table"
else
  tail -n 20 "$log"
  status=1
fi

exit $status
