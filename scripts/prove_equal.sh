#!/bin/bash
# ============================================================================
# prove_equal.sh : edited RTL proved equal or unequal from reset
# ============================================================================

set -uo pipefail

# The proofs come from the Makefile, with the shell variables top, edits,
# models and folder for each case
: "${EDIT_PROOF:?names the proof of an edit}"
: "${OPEN_PROOF:?names the proof of an edit by the open tools}"

if test $# -lt 2; then
  echo "usage: prove_equal.sh WORK CASE..." >&2
  exit 2
fi
work=$1
shift
scripts=$(dirname "$0")

# NAME.sed edits a copy of rtl/NAME for the mutant alone, model/NAME.sed
# one for both designs. A proof without an answer fails its case, whatever
# the case expects.
status=0
for case_folder in "$@"; do
  name=$(basename "$case_folder")
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder/edits" "$folder/models"
  for sed in "$case_folder"/*.sed "$case_folder"/model/*.sed; do
    test -f "$sed" || continue
    file=$(basename "$sed" .sed)
    kind=edits
    case $sed in */model/*) kind=models ;; esac
    "$scripts/edited_copy.sh" "$sed" "rtl/$file" "$folder/$kind/$file" || exit 1
  done
  top=$(grep -v -e '^#' -e '^$' "$case_folder/top")
  expected=$(grep -v -e '^#' -e '^$' "$case_folder/expected.txt")
  edits=$(ls "$folder"/edits/*)
  models=$(ls "$folder"/models/* 2>/dev/null)

  if test -f "$case_folder/open_tools"; then
    eval "$OPEN_PROOF" > "$folder/proof.log" 2>&1
  else
    eval "$EDIT_PROOF" > "$folder/proof.log" 2>&1
  fi
  result=$?
  grep -h -e '^edit:' -e '^synthesis:' -e '^edit proof:' "$folder/proof.log"
  verdict=$(sed -n 's/^edit proof: [^,]*, \(.*\) from reset.*/\1/p' "$folder/proof.log")
  case "$expected:$verdict:$result" in
    "equivalent:equivalent:0" | "not equivalent:not equivalent:1")
      echo "$name: $expected, as expected" ;;
    *)
      tail -n 5 "$folder/proof.log"
      echo "$name: expected $expected, got ${verdict:-no verdict} (exit $result)"
      status=1 ;;
  esac
done

exit $status
