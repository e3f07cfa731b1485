#!/bin/bash
# ============================================================================
# edited_copy.sh : copy of a file with a case's sed edits
# ============================================================================

set -uo pipefail

if test $# -ne 3; then
  echo "usage: edited_copy.sh SED SOURCE COPY" >&2
  exit 2
fi
edits=$1
source=$2
copy=$3

# An edit that changes nothing would leave the case passing for no reason
test -s "$source" || { echo "missing $source"; exit 1; }
mkdir -p "$(dirname "$copy")"
sed -f "$edits" "$source" > "$copy" || exit 1
! cmp -s "$source" "$copy" || { echo "$edits changes nothing in $source"; exit 1; }
