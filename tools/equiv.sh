#!/bin/bash
set -euo pipefail

usage="usage: tools/equiv.sh --dir DIR --flow-netlist SYNTH.v (--db STAGE.odb | --netlist LAYOUT.v) [--map ECO_MAP]"
dir=""
flow_netlist=""
database=""
netlist=""
register_map=""
while [ $# -gt 0 ]; do
    case "$1" in
        --dir) dir="$2"; shift 2 ;;
        --flow-netlist) flow_netlist="$2"; shift 2 ;;
        --db) database="$2"; shift 2 ;;
        --netlist) netlist="$2"; shift 2 ;;
        --map) register_map="$2"; shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
if [ -z "$dir" ] || [ -z "$flow_netlist" ] || { [ -z "$database" ] && [ -z "$netlist" ]; }; then
    echo "$usage" >&2
    exit 2
fi

repository=$(pwd)
threads=${THREADS:-4}
top=$SYNTH_TOP

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the resolved folder with every input one level below.
dir=$(realpath -m "$dir")
rm -rf "$dir/in"
mkdir -p "$dir/in"
rm -f "$dir/job.yaml" "$dir/report.json" "$dir/eqcheck.log" "$dir/run.log"

# Synthesis runs again with its inner stages kept. It must give the flow's netlist byte for byte,
# or the stages would guide the proof along another netlist.
echo "equiv: synthesis with stages"
SYNTH_OUT="$dir/in/synth" SYNTH_STAGES="$dir/in/stages" THREADS=$threads \
    gatesyn tools/synth.tcl > "$dir/synth.log" 2>&1 || { tail -20 "$dir/synth.log"; exit 1; }
if ! cmp -s "$dir/in/synth/$top.v" "$flow_netlist"; then
    echo "equiv: FAIL, synthesis with stages differs from $flow_netlist (rerun make synth)" >&2
    exit 1
fi

# netlist of the layout, without the scan outputs
if [ -n "$database" ]; then
    echo "equiv: netlist of $database"
    NETLIST_DB="$database" NETLIST_OUT="$dir/in/layout.v" \
        laypnr -no_init -no_splash -threads "$threads" -exit flow/netlist.tcl > "$dir/netlist.log" 2>&1 \
        || { tail -20 "$dir/netlist.log"; exit 1; }
else
    cp "$netlist" "$dir/in/layout.v"
fi
python3 tools/remove_port.py --port scan_out "$dir/in/layout.v" "$dir/in/netlist.v"

# An ECO's map, from each flop that it took to the RTL register that the flop holds, is given as a
# register correspondence: those flops and their outputs take the names that synthesis gives the
# registers, which guide the checker's pairing of registers.
if [ -n "$register_map" ]; then
    echo "equiv: register correspondence from $register_map"
    python3 scripts/map_registers.py --map "$register_map" --synthesis "$flow_netlist" \
        --netlist "$dir/in/netlist.v" --out "$dir/in/mapped.v"
    mv "$dir/in/mapped.v" "$dir/in/netlist.v"
fi

# reference from the RTL
echo "equiv: reference"
libraries=()
quoted=()
for library in $SYNTH_LIBS; do
    libraries+=(--lib "$(realpath "$library")")
    quoted+=("'$(realpath "$library")'")
done
gatesyn ref --top "$top" -G "RADIUS=$SYNTH_RADIUS" "${libraries[@]}" --remove-port scan_out \
    --findings "$dir/in/findings.txt" -o "$dir/in/ref.v" $SYNTH_RTL > "$dir/ref.log" 2>&1 \
    || { tail -20 "$dir/ref.log"; exit 1; }

# job and proof
list=$(IFS=,; echo "${quoted[*]}" | sed "s/','/', '/g")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$list|" -e "s|@THREADS@|$threads|" tools/equiv.yaml > "$dir/job.yaml"
echo "equiv: proof in $dir"
cd "$dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -20 run.log
cd "$repository"
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL, exit $status (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or broken)" >&2
    exit 1
fi
echo "equiv: pass"
