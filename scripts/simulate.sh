#!/bin/bash
# ============================================================================
# simulate.sh : one simulation of a file list
# ============================================================================

set -uo pipefail

# The simulator's command comes from the make include of the tools
: "${SIMULATE_RUN:?names the command of a simulation}"

if test $# -lt 3; then
  echo "usage: simulate.sh FILE_LIST TOP SEED [ARGUMENT...]" >&2
  exit 2
fi
files=$1
top=$2
seed=$3
shift 3
arguments="$*"

eval "$SIMULATE_RUN"
