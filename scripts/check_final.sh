#!/bin/bash
# ============================================================================
# check_final.sh : rules of a routed level and its spare access
# ============================================================================

set -uo pipefail

# The commands of the layout tools come from the make include of the tools
: "${OPEN_RUN:?names the command of the open layout tool}"
: "${LAYOUT_RUN:?names the command of the layout tool}"

if test $# -lt 5; then
  echo "usage: check_final.sh LEVEL DEF SDC CONFIG WORK [VIEW...]" >&2
  exit 1
fi
level=$1
def=$2
sdc=$3
config=$4
work=$5
shift 5
lefs=""
for view in "$@"; do
  case $view in
    *.lef) lefs="$lefs $view" ;;
  esac
done
for file in $def $sdc $config "$@"; do
  test -s "$file" || { echo "missing $file"; exit 1; }
done
mkdir -p "$work"
status=0

# Supplies, macros, legality and constraints in every mode. The spare
# groups are counted on the placed database alone, since a fix uses them.
CHECK_MODES="func shift bist" "$(dirname "$0")/check_placed.sh" $level final $def $sdc $config \
  $work/check_final_$level "$@" || status=1

# A free access point on every spare pin that a fix may still use
log=$work/spare_access_$level.log
CHECK_LEVEL=$level CHECK_DEF=$def CHECK_VIEW_LEFS="${lefs# }" \
  env $LAYOUT_RUN scripts/check_spare_access.tcl > "$log" 2>&1 || status=1
grep -e '^FAIL' -e '^check_spare_access:' "$log"
grep -q '^check_spare_access:' "$log" || { tail -n 20 "$log"; status=1; }

exit $status
