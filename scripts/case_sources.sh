#!/bin/bash
# ============================================================================
# case_sources.sh : file list of a failing case with its edited copies
# ============================================================================

set -uo pipefail

if test $# -lt 3; then
  echo "usage: case_sources.sh CASE COPY_FOLDER FILE..." >&2
  exit 1
fi
case_folder=$1
copy_folder=$2
shift 2

# NAME.sed in the case edits a copy of the run's file NAME, RTL or bench
edits=$(cd "$case_folder" && ls -- *.sed 2>/dev/null)
if test -z "$edits"; then
  echo "$case_folder: no edit" >&2
  exit 1
fi
mkdir -p "$copy_folder"

used=" "
for file in "$@"; do
  name=$(basename "$file")
  if test -f "$case_folder/$name.sed"; then
    copy=$copy_folder/$name
    sed -f "$case_folder/$name.sed" "$file" > "$copy" || exit 1
    if cmp -s "$file" "$copy"; then
      echo "$case_folder/$name.sed changes nothing in $file" >&2
      exit 1
    fi
    used="$used$name.sed "
    echo "$copy"
  else
    echo "$file"
  fi
done

# An edit that names no file of the run would leave the case unchanged
for edit in $edits; do
  case $used in
    *" $edit "*) ;;
    *) echo "$case_folder/$edit edits no file of the run" >&2; exit 1 ;;
  esac
done
