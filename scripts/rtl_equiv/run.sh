#!/bin/bash
# ------------------------------------------------------------------
# run.sh
# RTL against netlist equivalence, module by module
# ------------------------------------------------------------------
# run.sh NETLIST OUTPUT_DIR INSTANCE...
# Exits 0 only when every listed instance is proved.

set -o pipefail

netlist=$1
out=$2
shift 2
instances=("$@")
limit=${RTL_EQUIV_TIMEOUT:-1800}
jobs=${RTL_EQUIV_JOBS:-3}

fail() {
    echo "rtl-equiv: $*"
    echo "RTL-EQUIV FAIL"
    exit 1
}

[ -n "$netlist" ] && [ -s "$netlist" ] || fail "netlist '$netlist' is missing or empty"
[ ${#instances[@]} -gt 0 ] || fail "no instance given"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
command -v yosys > /dev/null || fail "yosys is not installed"
command -v yosys-abc > /dev/null || fail "yosys-abc is not installed"
command -v timeout > /dev/null || fail "timeout is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
netlist=$(realpath "$netlist")
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# Run-time copy of the cell models
sed -f "$root/scripts/rtl_equiv/cells.sed" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/cells.v" \
    || fail "cannot prepare the cell models"

# Run-time copy of the netlist with preset registers in true polarity
python3 "$root/scripts/rtl_equiv/set_flops.py" "$netlist" "$out/netlist.v" \
    || fail "cannot prepare the netlist"

# Points compared and left unproven, from the sweep's status list
points() {
    awk '/^(outputs|registers) / { sum += $2; found = 1 } END { print found ? sum : "-" }' \
        "$1/status.txt" 2>/dev/null || echo -
}
unproven() {
    awk '/^(outputs|registers) / { sum += $6; found = 1 } END { print found ? sum : "-" }' \
        "$1/status.txt" 2>/dev/null || echo -
}

# One yosys run per instance, at most $jobs at once
prove() {
    local instance=$1
    local dir=$out/$instance
    local type
    mkdir -p "$dir"
    type=$(sed -n "s/^ *\\\\\(rlm_[a-z_]*\)\\\$rlm\.$instance .*/\1/p" "$netlist" | head -1)
    if [ -z "$type" ]; then
        echo "no module" > "$dir/status"
        return
    fi
    local start=$SECONDS
    (cd "$root" && timeout "$limit" env EQUIV_TOP="$type\$rlm.$instance" EQUIV_NETLIST="$out/netlist.v" \
        EQUIV_CELLS="$out/cells.v" EQUIV_OUT="$dir" \
        yosys -q -l "$dir/yosys.log" -c scripts/rtl_equiv/rtl_equiv.tcl > "$dir/stdout" 2>&1)
    local code=$?
    echo $((SECONDS - start)) > "$dir/seconds"
    if [ $code -eq 124 ]; then
        echo "time-out" > "$dir/status"
    elif [ $code -eq 0 ] && [ "$(unproven "$dir")" = 0 ]; then
        echo "proved" > "$dir/status"
    elif [ "$(unproven "$dir")" != - ] && [ "$(unproven "$dir")" != 0 ]; then
        echo "unproven" > "$dir/status"
    else
        echo "error $code" > "$dir/status"
    fi
}

echo "rtl-equiv: netlist $netlist"
for instance in "${instances[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    prove "$instance" &
done
wait

# Summary
result=0
printf "%-18s %-10s %8s %8s %9s  %s\n" instance status seconds points unproven log | tee "$out/summary.txt"
for instance in "${instances[@]}"; do
    dir=$out/$instance
    status=$(cat "$dir/status" 2>/dev/null || echo "not run")
    seconds=$(cat "$dir/seconds" 2>/dev/null || echo -)
    printf "%-18s %-10s %8s %8s %9s  %s\n" "$instance" "$status" "$seconds" "$(points "$dir")" \
        "$(unproven "$dir")" "$dir/yosys.log" | tee -a "$out/summary.txt"
    [ "$status" = proved ] || result=1
done

if [ $result -ne 0 ]; then
    for instance in "${instances[@]}"; do
        grep -h "^  unproven " "$out/$instance/status.txt" 2>/dev/null | head -10 \
            | sed "s/^ */  $instance: /"
    done
    echo "RTL-EQUIV FAIL"
    exit 1
fi
echo "RTL-EQUIV PASS"
