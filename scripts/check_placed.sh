#!/bin/bash
# ============================================================================
# check_placed.sh : placed or routed level checked in each mode
# ============================================================================

set -uo pipefail

# The command of the open layout tool comes from the make include of the tools
: "${OPEN_RUN:?names the command of the open layout tool}"
modes=${CHECK_MODES:-func shift bist}
parts=${CHECK_PARTS:-}

if test $# -lt 6; then
  echo "usage: check_placed.sh LEVEL STAGE DEF SDC CONFIG LOG_STEM [VIEW...]" >&2
  exit 2
fi
level=$1
stage=$2
def=$3
sdc=$4
config=$5
stem=$6
shift 6

lefs=""
libs=""
for view in "$@"; do
  case $view in
    *.lef) lefs="$lefs $view" ;;
    *.lib) libs="$libs $view" ;;
  esac
done
for file in $def $sdc "$@"; do
  test -s "$file" || { echo "missing $file"; exit 2; }
done
mkdir -p "$(dirname "$stem")"

# The supply sources are read once into a list beside the logs. Each log
# opens with the reader's message, where a failed read shows its cause.
sources=${stem}_sources.txt
python3 -B "$(dirname "$0")/supply_sources.py" list "$config" "$sources" > "$sources.log" 2>&1 || cat "$sources.log"

# Exit 1 where a mode fails, 2 where one ends without its verdict line
status=0
for mode in $modes; do
  log=${stem}_${mode}.log
  test "$parts" = sources && log=${stem}_sources.log
  {
    cat "$sources.log"
    CHECK_STAGE=$stage CHECK_LEVEL=$level CHECK_DEF=$def CHECK_SDC=$sdc CHECK_SOURCES=$sources \
      CHECK_PARTS=$parts SIGNOFF_MODE=$mode CHECK_VIEW_LEFS="${lefs# }" CHECK_VIEW_LIBS="${libs# }" \
      env $OPEN_RUN "$(dirname "$0")/check_placed.tcl"
  } > "$log" 2>&1 || { test $status -eq 0 && status=1; }
  grep -e '^FAIL' -e '^check_placed:' "$log"
  grep -q '^check_placed:' "$log" || { tail -n 20 "$log"; status=2; }
done

exit $status
