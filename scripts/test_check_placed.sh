#!/bin/bash
# ============================================================================
# test_check_placed.sh : placed-design check against its bad cases
# ============================================================================

set -uo pipefail

# The command of the open layout tool comes from the make include of the tools
: "${OPEN_RUN:?names the command of the open layout tool}"

if test $# -lt 5; then
  echo "usage: test_check_placed.sh LAYOUT SDC CONFIG WORK CASE..." >&2
  exit 1
fi
layout=$1
sdc_default=$2
config_default=$3
work=$4
shift 4
mkdir -p "$work"

# A case runs on the placed site, or on the routed one where its file stage
# says final. Its fmb_site.def.sed edits a copy of that DEF, its
# fmb_site.toml.sed a copy of the sign-off file that lists the supply
# sources, and its fmb_site.sdc stands in for the site's constraints.
scripts=$(dirname "$0")
holder=$(python3 -B "$scripts/supply_sources.py" holder "$config_default") || exit 1

for case in "$@"; do
  name=$(basename "$case")
  stage=placed
  def=$layout/6_place.def
  if test -f "$case/stage"; then
    stage=$(cat "$case/stage")
    test "$stage" = final && def=$layout/final.def
  fi
  test -s "$def" || { echo "missing $def"; exit 1; }
  if test -f "$case/fmb_site.def.sed"; then
    "$scripts/edited_copy.sh" "$case/fmb_site.def.sed" "$def" "$work/$name.def" || exit 1
    def=$work/$name.def
  fi
  config=$config_default
  if test -f "$case/fmb_site.toml.sed"; then
    "$scripts/edited_copy.sh" "$case/fmb_site.toml.sed" "$holder" "$work/$name.toml" || exit 1
    config=$work/$name.toml
  fi
  sdc=$sdc_default
  test -f "$case/fmb_site.sdc" && sdc=$case/fmb_site.sdc

  CHECK_MODES=func "$scripts/failing_case.sh" --report "$work/${name}_func.log" check_placed "$case" "$work/$name.out" \
    "$scripts/check_placed.sh" fmb_site $stage $def $sdc $config "$work/$name" || exit 1
done
