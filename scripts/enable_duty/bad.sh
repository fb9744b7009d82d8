#!/bin/bash
# ------------------------------------------------------------------
# bad.sh
# The enable duty script on its bad cases (make enable-duty-bad)
# ------------------------------------------------------------------
# bad.sh CASES_DIR OUTPUT_DIR
#
# CASES_DIR/pass holds the banks, counts and both bench logs of a real
# run, cut to one queue instance and the crossing buffer's SRAM; its
# report must pass. Each other report case holds only the files that
# differ from pass (and 'remove', a list of pass files it lacks); its
# report must fail with the text given below. no_rtl is a source root
# whose file list names a missing file, on which run.sh must stop.

here=$(cd "$(dirname "$0")" && pwd)
cases=$1
out=$2
[ -d "$cases/pass" ] || { echo "enable-duty-bad: no pass case in '$cases'"; exit 1; }
[ -n "$out" ] || { echo "usage: bad.sh CASES_DIR OUTPUT_DIR"; exit 1; }

declare -A expect=(
    [missing_net]="enable net duty_e269 of bank b275"
    [bench_fail]="the netlist run failed: BENCH FAIL"
    [figure_differs]="FIGURE lines differ from the RTL run's"
    [zero_cycles]="zero cycles counted on clock clk_rx_root"
    [no_counts]="cannot read the counts"
)

report() {  # report DIR: the report step on the four files of DIR
    python3 "$here/duty.py" report "$1/banks.json" "$1/counts.tsv" "$1/rtl.log" "$1/net.log" "$1/out"
}

rm -rf "$out"
mkdir -p "$out"
failed=0

cp -r "$cases/pass" "$out/pass"
if ! report "$out/pass" > "$out/pass.log" 2>&1; then
    echo "enable-duty-bad: the pass case failed (see $out/pass.log)"; failed=1
else
    echo "pass            passed"
fi

for name in $(printf '%s\n' "${!expect[@]}" | sort); do
    [ -d "$cases/$name" ] || { echo "enable-duty-bad: case $cases/$name is missing"; failed=1; continue; }
    cp -r "$cases/pass" "$out/$name"
    cp "$cases/$name"/* "$out/$name/"
    if [ -f "$cases/$name/remove" ]; then
        while read -r file; do rm -f "$out/$name/$file"; done < "$cases/$name/remove"
    fi
    if report "$out/$name" > "$out/$name.log" 2>&1; then
        echo "enable-duty-bad: case $name passed"; failed=1
    elif ! grep -qF "${expect[$name]}" "$out/$name.log"; then
        echo "enable-duty-bad: case $name failed without '${expect[$name]}':"; cat "$out/$name.log"; failed=1
    else
        printf '%-15s refused: %s\n' "$name" "$(grep -m 1 '^enable-duty:' "$out/$name.log")"
    fi
done

# A missing RTL file stops the whole script before any tool runs
if "$here/run.sh" "$cases/no_rtl" "$out/no_rtl" > "$out/no_rtl.log" 2>&1; then
    echo "enable-duty-bad: case no_rtl passed"; failed=1
elif ! grep -q "rtl/rlm_missing.sv is missing or unreadable" "$out/no_rtl.log"; then
    echo "enable-duty-bad: case no_rtl failed without naming the missing file:"; cat "$out/no_rtl.log"; failed=1
else
    printf '%-15s refused: %s\n' no_rtl "$(grep -m 1 '^enable-duty:' "$out/no_rtl.log")"
fi

[ $failed -eq 0 ] || { echo "enable-duty-bad: FAIL"; exit 1; }
echo "enable-duty-bad: pass case passed, 6 bad cases refused"
