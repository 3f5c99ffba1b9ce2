#!/bin/bash
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: tools/activity_sim.sh OUT_DIR TESTBENCH NETLIST INSTANCE [MODELS, SOURCES, +PLUSARGS..]" >&2
    echo "  INSTANCE is the design's instance path, as tb.dut; PASS_LINE overrides the pass line '^NAME: pass'" >&2
    exit 2
fi
out=$1
testbench=$2
netlist=$3
instance=${4//\//.}
shift 4
top=$(basename "$testbench" .sv)
name=${top%_tb}
pass_line=${PASS_LINE:-^$name: pass}
threads=${THREADS:-4}

fail() {
    echo "activity: FAIL, $*" >&2
    exit 1
}

[ -s "$testbench" ] || fail "no testbench $testbench"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ "${instance%%.*}" = "$top" ] || fail "instance $instance is not under the testbench's top $top"
models=()
for argument in "$@"; do
    case "$argument" in
        *.v) models+=("$argument") ;;
    esac
done
[ ${#models[@]} -gt 0 ] || fail "no cell or macro models given"

# four states, cell models without their specify blocks
mkdir -p "$out"
rm -f "$out"/run.saif "$out"/window.saif "$out"/activity.saif "$out"/*.status
simulate() {
    local log=$1
    shift
    poppy sim --top "$top" --seed 1 --threads "$threads" -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
        --activity-scope "$instance" "$@" > "$log" 2>&1
}

# the whole run, which must pass
start=$(date +%s)
status=0
simulate "$out/run.log" --activity "$out/run.saif" --status "$out/run.status" --status-ended \
    "$@" "$testbench" "$netlist" || status=$?
grep -h "^$name: \|^activity window: \|BENCH\|^ERROR" "$out/run.log" | tail -20 || true
if [ "$status" -ne 0 ] || ! grep -q "$pass_line" "$out/run.log"; then
    fail "the testbench failed, exit $status (see $out/run.log)"
fi
echo "activity: run of $top took $(( $(date +%s) - start )) s"

# a window that the testbench gives (from, to], in ps, is taken by a second run cut at its end
activity="$out/run.saif"
window=$(grep -h '^activity window: ' "$out/run.log" | tail -1 || true)
if [ -n "$window" ]; then
    read -r from to <<< "${window#activity window: }"
    [[ "$from" =~ ^[0-9]+$ && "$to" =~ ^[0-9]+$ && "$to" -gt "$from" ]] || fail "window line not understood: $window"
    start=$(date +%s)
    status=0
    simulate "$out/window.log" --activity "$out/window.saif" --activity-from "$from" -timeout "$to" \
        --status "$out/window.status" --status-ended "$@" "$testbench" "$netlist" || status=$?
    if ! grep -qx "timeout $to" "$out/window.status"; then
        fail "the window's run did not end at $to ps, exit $status (see $out/window.log)"
    fi
    if grep -q "FAIL\|ERROR" "$out/window.log"; then
        fail "the window's run reports an error (see $out/window.log)"
    fi
    duration=$(grep -o '(DURATION [0-9]*)' "$out/window.saif" | grep -o '[0-9]*' || true)
    [ "$duration" = "$(( to - from ))" ] || fail "window of $(( to - from )) ps, the activity covers ${duration:-nothing}"
    echo "activity: window from $from ps to $to ps took $(( $(date +%s) - start )) s"
    activity="$out/window.saif"
fi
[ -s "$activity" ] || fail "no activity written (see $out/run.log)"

# every cell pin takes the activity of its net
python3 "$(dirname "$0")/../scripts/saif_pins.py" --netlist "$netlist" --models "${models[@]}" \
    --saif "$activity" --scope "${instance//.//}" --out "$out/activity.saif" || fail "pin activity not written"
[ -s "$out/activity.saif" ] || fail "$out/activity.saif is empty"
echo "activity: pass, $out/activity.saif for ${instance//.//}, $(stat -c %s "$out/activity.saif") bytes"
