#!/bin/bash
# ------------------------------------------------------------------
# bad.sh
# RTL check refusing altered netlists
# ------------------------------------------------------------------
# bad.sh NETLIST OUTPUT_DIR CASE:INSTANCE:REGISTER...
# Exits 0 only when every altered netlist is refused with its register
# among the unproven points.

netlist=$1
out=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
jobs=${RTL_EQUIV_JOBS:-3}

[ -s "$netlist" ] || { echo "rtl-equiv-bad: netlist '$netlist' is missing or empty"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# Altered netlist and its check
refuse() {
    local name=$1 instance=$2
    local dir=$out/$name
    mkdir -p "$dir"
    sed -f "$root/tests/cases/rtl/$name.sed" "$netlist" > "$dir/synth.v"
    if cmp -s "$netlist" "$dir/synth.v"; then
        echo "unchanged" > "$dir/outcome"
        return
    fi
    if "$here/run.sh" "$dir/synth.v" "$dir/check" "$instance" > "$dir/run.log" 2>&1; then
        echo "passed" > "$dir/outcome"
    else
        cat "$dir/check/$instance/status" > "$dir/outcome" 2>/dev/null || echo "no status" > "$dir/outcome"
    fi
}

for case in "$@"; do
    IFS=: read -r name instance register <<< "$case"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    refuse "$name" "$instance" &
done
wait

# Verdicts
result=0
for case in "$@"; do
    IFS=: read -r name instance register <<< "$case"
    dir=$out/$name
    outcome=$(cat "$dir/outcome" 2>/dev/null || echo "not run")
    if [ "$outcome" != unproven ]; then
        echo "rtl-equiv-bad: $name: $outcome, see $dir/run.log"
        result=1
    elif ! grep -qxF "register $register" <(cut -d' ' -f3- "$dir/check/$instance/rounds.txt"); then
        echo "rtl-equiv-bad: $name: refused, but $register was not among the unproven points"
        result=1
    else
        echo "rtl-equiv-bad: $name: refused, $register of $instance unproven"
    fi
done
exit $result
