#!/bin/bash
# ============================================================================
# test_check_views.sh : views check against its bad cases
# ============================================================================

set -uo pipefail

# The check's inputs come from the environment, one mode and one corner
: "${LAYOUT_RUN:?names the command of the layout tool}"
: "${VIEWS_MODES:?names the mode of the cases}"
: "${VIEWS_CORNERS:?names the corner of the cases}"

if test $# -lt 2; then
  echo "usage: test_check_views.sh WORK CASE..." >&2
  exit 1
fi
work=$1
shift
scripts=$(dirname "$0")

# The file that a case edits, as the second word of a corner and file pair
second_word() {
  set -- $1
  echo "$2"
}

# A case's parts file names the comparisons it runs. Its fmb_site.spef.sed
# edits a copy of the site's parasitics, its fmb_site.lib.sed a copy of the
# site's timing model, and its sta.tsv.sed a copy of sign-off's facts of the
# site, which stands in a copy of the sign-off folder beside links to the
# rest.
for case in "$@"; do
  name=$(basename "$case")
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  (
    export VIEWS_DIR=$folder/run VIEWS_TABLE=$folder/table.txt
    test -f "$case/parts" && export VIEWS_PARTS="$(grep -v -e "^#" -e "^$" "$case/parts")"

    if test -f "$case/fmb_site.spef.sed"; then
      "$scripts/edited_copy.sh" "$case/fmb_site.spef.sed" "$(second_word "$VIEWS_SITE_SPEFS")" "$folder/fmb_site.spef" || exit 1
      export VIEWS_SITE_SPEFS="$VIEWS_CORNERS $folder/fmb_site.spef"
    fi
    if test -f "$case/fmb_site.lib.sed"; then
      "$scripts/edited_copy.sh" "$case/fmb_site.lib.sed" "$(second_word "$VIEWS_SITE_LIBS")" "$folder/fmb_site.lib" || exit 1
      export VIEWS_SITE_LIBS="$VIEWS_CORNERS $folder/fmb_site.lib"
    fi
    if test -f "$case/sta.tsv.sed"; then
      corner_name=$(echo $VIEWS_CORNER_NAMES | tr ' ' '\n' | sed -n "/^$VIEWS_CORNERS\$/{n;p;q}")
      source=$VIEWS_SITE_SIGNOFF
      copy=$folder/signoff/fmb_site
      run=timing/$VIEWS_MODES/$corner_name
      mkdir -p "$copy/$run"
      ln -s "$(realpath "$source/parasitics")" "$copy/parasitics"
      ln -s "$(realpath "$source/layout")" "$copy/layout"
      for report in setup.rpt hold.rpt; do
        ln -s "$(realpath "$source/$run/$report")" "$copy/$run/$report"
      done
      "$scripts/edited_copy.sh" "$case/sta.tsv.sed" "$source/$run/sta.tsv" "$copy/$run/sta.tsv" || exit 1
      export VIEWS_SITE_SIGNOFF=$copy
    fi

    "$scripts/failing_case.sh" --report "$VIEWS_TABLE" --show '^FAIL' --show '^views check:' "views check" "$case" \
      "$folder/check.log" timeout 900 $LAYOUT_RUN "$scripts/check_views.tcl"
  ) || exit 1
done
