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

# The file that a case edits, as the second word of a corner and file pair
second_word() {
  set -- $1
  echo "$2"
}

# $(edited SED SOURCE COPY) writes the copy and stops where the edit
# changes nothing
edited() {
  test -s "$2" || { echo "missing $2"; exit 1; }
  sed -f "$1" "$2" > "$3"
  ! cmp -s "$2" "$3" || { echo "$1 changes nothing in $2"; exit 1; }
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
      edited "$case/fmb_site.spef.sed" "$(second_word "$VIEWS_SITE_SPEFS")" "$folder/fmb_site.spef"
      export VIEWS_SITE_SPEFS="$VIEWS_CORNERS $folder/fmb_site.spef"
    fi
    if test -f "$case/fmb_site.lib.sed"; then
      edited "$case/fmb_site.lib.sed" "$(second_word "$VIEWS_SITE_LIBS")" "$folder/fmb_site.lib"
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
      edited "$case/sta.tsv.sed" "$source/$run/sta.tsv" "$copy/$run/sta.tsv"
      export VIEWS_SITE_SIGNOFF=$copy
    fi

    timeout 900 $LAYOUT_RUN scripts/check_views.tcl > "$folder/check.log" 2>&1
    status=$?
    grep -h -e '^FAIL' -e '^views check:' "$VIEWS_TABLE"
    test $status -eq 1 || { tail -n 20 "$folder/check.log"; echo "the views check passed the case $name (exit $status)"; exit 1; }
    grep -v -e '^#' -e '^$' "$case/expected.txt" | while read -r line; do
      grep -qF -- "$line" "$VIEWS_TABLE" || { echo "missing in $VIEWS_TABLE: $line"; exit 1; }
    done || exit 1
    echo "views check detected $name"
  ) || exit 1
done
