#!/bin/bash
# ============================================================================
# test_spare_access.sh : spare access check against its bad cases
# ============================================================================

set -uo pipefail

# The command of the layout tool comes from the make include of the tools
: "${LAYOUT_RUN:?names the command of the layout tool}"

if test $# -lt 4; then
  echo "usage: test_spare_access.sh LEVEL DEF WORK CASE..." >&2
  exit 1
fi
level=$1
def=$2
work=$3
shift 3
mkdir -p "$work"
test -s "$def" || { echo "missing $def"; exit 1; }

# Each case edits a copy of the routed level with its edit.tcl, and the
# check must fail on the copy with every line of the case's expected.txt
for case in "$@"; do
  name=$(basename "$case")
  edited=$work/$name.def
  log=$work/$name.log
  CASE_DEF=$def CASE_EDIT=$case/edit.tcl CASE_OUT=$edited CHECK_LEVEL=$level \
    env $LAYOUT_RUN scripts/edit_layout.tcl > "$work/${name}_edit.log" 2>&1
  test -s "$edited" || { tail -n 20 "$work/${name}_edit.log"; echo "no edited layout for $name"; exit 1; }

  CHECK_LEVEL=$level CHECK_DEF=$edited env $LAYOUT_RUN scripts/check_spare_access.tcl > "$log" 2>&1
  status=$?
  grep -e '^FAIL' -e '^check_spare_access:' "$log" | head -n 5
  test $status -eq 1 || { tail -n 20 "$log"; echo "check_spare_access did not fail on $name (exit $status)"; exit 1; }
  grep -v -e '^#' -e '^$' "$case/expected.txt" | while read -r line; do
    grep -qF -- "$line" "$log" || { echo "missing in $log: $line"; exit 1; }
  done || exit 1
  echo "check_spare_access detected $name"
done
