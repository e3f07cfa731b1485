#!/bin/bash
# ============================================================================
# deck_run.sh : one layout rule deck on a copy of a GDS
# ============================================================================

set -uo pipefail

timeout_seconds=${DECK_TIMEOUT:-7200}
threads=${DECK_THREADS:-4}

if test $# -ne 4; then
  echo "usage: deck_run.sh DECK TOP GDS FOLDER" >&2
  exit 2
fi
deck=$1
top=$2
gds=$3
folder=$4
test -s "$gds" || { echo "missing $gds"; exit 1; }

# The layout may rewrite its GDS during a run of half an hour, so the deck
# reads a copy. The decks take a relative report path from the layout's
# folder, so the report's is absolute.
mkdir -p "$folder"
cp "$gds" "$folder/final.gds"
sha256sum "$gds" > "$folder/final.gds.sha256"
start=$SECONDS
timeout "$timeout_seconds" klayout -b -r "$deck" -rd input="$folder/final.gds" -rd topcell="$top" \
  -rd report="$(cd "$folder" && pwd -P)/report.lyrdb" -rd threads="$threads" > "$folder/deck.log" 2>&1
result=$?
echo "$(basename "$deck") on $top: exit $result after $((SECONDS - start)) s, log $folder/deck.log"
test $result -eq 0 || { tail -n 5 "$folder/deck.log"; exit 1; }
