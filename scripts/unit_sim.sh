#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: scripts/unit_sim.sh OUT_DIR TESTBENCH SOURCES.." >&2
    exit 2
fi
out=$1
testbench=$2
shift 2
top=$(basename "$testbench" .sv)
name=${top%_tb}

# build, run, and pass only on the testbench's own pass line with exit 0
mkdir -p "$out"
if ! verilator --binary --timing -j "${THREADS:-4}" --Mdir "$out/obj" --top-module "$top" -o "$top" \
        -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        "$testbench" "$@" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "$name: FAIL, the testbench did not build (see $out/build.log)" >&2
    exit 1
fi
status=0
"$out/obj/$top" > "$out/run.log" 2>&1 || status=$?
grep "^$name: " "$out/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^$name: pass" "$out/run.log"; then
    echo "$name: FAIL, exit $status (see $out/run.log)" >&2
    exit 1
fi
