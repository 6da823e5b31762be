#!/bin/bash
# tools/sim_fourstate.sh FILELIST TOP LOG [+PLUSARG ...]
set -uo pipefail
filelist=$1
top=$2
log=$3
shift 3

# Specify paths and timing checks are off, because the netlists run from X
# without delays and the kit models would otherwise take their data through
# the specify block.
poppy sim -f "$filelist" --top "$top" --seed 1 --threads 2 --build-threads 2 \
  -nospecify -notimingchecks "$@" > "$log" 2>&1
status=$?
tail -n 30 "$log"
exit $status
