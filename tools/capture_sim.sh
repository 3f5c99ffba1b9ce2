#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tools/capture_sim.sh LOG TOP FILES_AND_PLUSARGS.." >&2
    exit 2
fi
log=$1
top=$2
shift 2

# four states, cell models without their specify blocks, the exit status of the run passed on
poppy sim --top "$top" --seed 1 --threads "${THREADS:-4}" -nospecify -DFUNCTIONAL -DUNIT_DELAY= "$@" > "$log" 2>&1
