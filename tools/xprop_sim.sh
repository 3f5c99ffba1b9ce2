#!/bin/bash
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: tools/xprop_sim.sh OUT_DIR TESTBENCH NETLIST MODELS.." >&2
    exit 2
fi
out=$1
testbench=$2
netlist=$3
shift 3
top=$(basename "$testbench" .sv)

# four states from an unknown start, cell models without their specify blocks
mkdir -p "$out"
status=0
poppy sim --top "$top" --seed 1 --threads "${THREADS:-4}" -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
    "$testbench" "$netlist" "$@" > "$out/run.log" 2>&1 || status=$?
grep -h -A1 '^xprop\|^ERROR\|^FATAL' "$out/run.log" | head -40 || true
if [ "$status" -ne 0 ] || ! grep -q '^xprop: pass' "$out/run.log"; then
    echo "xprop: FAIL, exit $status (see $out/run.log)" >&2
    exit 1
fi
