#!/bin/bash
# ============================================================================
# timed_runs.sh : testbench runs on the final netlists with routed delays
# ============================================================================

set -uo pipefail

# The timed run comes from the make include of the tools, with the shell
# variables folder, test, delays, scope, timeout and arguments. The rest
# comes from the Makefile.
: "${TIMED_RUN:?names the command of a timed run}"
for name in TIMED_DIR TIMED_CORNERS TIMED_TESTS TIMED_DELAYS TIMED_SCOPE TIMED_TIMEOUT TIMED_READY_NS \
            TIMED_UPLOAD_STOP_EDGES TIMED_EXEMPTIONS TIMED_RESET_SPAN_NS TIMED_SITE_LAYOUT TIMED_TOP_LAYOUT TIMED_MODELS \
            TIMED_BENCH; do
  test -n "${!name:-}" || { echo "timed_runs.sh: $name is not set"; exit 2; }
done
scripts=$(dirname "$0")
scope=$TIMED_SCOPE
timeout=$TIMED_TIMEOUT

# Copies of the netlists and delays a corner, then each test on them
status=0
for corner in $TIMED_CORNERS; do
  folder=$TIMED_DIR/$corner
  delays=$(printf '%s\n' $TIMED_DELAYS | sed -n "s/^$corner://p")
  test -n "$delays" || { echo "no delays for the corner $corner"; exit 1; }
  python3 -B "$scripts/timed_run.py" prepare --folder "$folder" --corner "$corner" \
    --site-layout "$TIMED_SITE_LAYOUT" --top-layout "$TIMED_TOP_LAYOUT" \
    --models $TIMED_MODELS --bench $TIMED_BENCH || { status=1; continue; }

  for test in $TIMED_TESTS; do
    arguments="+test=$test +reset_ready_ns=$TIMED_READY_NS +upload_stop_edges=$TIMED_UPLOAD_STOP_EDGES +reset_edge_inside"
    arguments="$arguments +bist_resume_tolerance=1 $(cat "$folder/latency.args") ${TIMED_ARGS:-}"
    eval "$TIMED_RUN"
    python3 -B "$scripts/timed_run.py" judge --folder "$folder" --test "$test" --scope "$scope" \
      --exemptions "$TIMED_EXEMPTIONS" --reset-bound "$TIMED_RESET_SPAN_NS" || status=1
  done
done

exit $status
