#!/bin/bash
# ------------------------------------------------------------------
# run.sh
# Enable duty of each register bank and SRAM select on the workload
# ------------------------------------------------------------------
# run.sh [SOURCE_ROOT [OUTPUT_DIR]]
#
# Measures the RTL of SOURCE_ROOT/rtl/rlm.f (default: this repository),
# whose entries are paths from SOURCE_ROOT, into OUTPUT_DIR (default
# build/duty). The bench, design.json and the workload case are this
# repository's. Steps, each with its log in OUTPUT_DIR:
#   1. extract.tcl: the RTL read with its hierarchy kept, enable flops
#      and the enable nets merged by function (hier.json, equiv.json,
#      mems.json)
#   2. duty.py banks: flop listing (flops.tsv), banks (banks.json), and
#      a wire duty_* on each enable, clock and SRAM select net (named.il)
#   3. netlist.tcl: the flat generic netlist with those names (netlist.v)
#   4. the bench of tb/Makefile on the RTL, workload run (rtl/run.log)
#   5. the same bench on the netlist with probe.sv bound into rlm, which
#      counts the cycles of each clock and the loads of each bank
#      (net/run.log, counts.tsv)
#   6. duty.py report: both runs must pass with the same FIGURE lines,
#      every probed net must be counted and every clock ahead of the
#      clock gates must have run;
#      writes duty.tsv and summary.txt
# DUTY_JOBS (default 3) is Verilator's -j.

set -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
src=${1:-$root}
out=${2:-$root/build/duty}
jobs=${DUTY_JOBS:-3}

fail() {
    echo "enable-duty: $*" >&2
    echo "ENABLE-DUTY FAIL"
    exit 1
}

readable() {
    [ -f "$1" ] && [ -r "$1" ] || fail "$2 $1 is missing or unreadable"
}

# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------
# Folders given from the caller's folder; the rest runs from the root
[ -d "$src" ] || fail "source root $src is not a folder"
src=$(cd "$src" && pwd)
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
cd "$root" || fail "cannot enter $root"

[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
for tool in yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
list=$src/rtl/rlm.f
readable "$list" "RTL file list"
rm -rf "$out/rtl" "$out/net"
rm -f "$out"/{duty.tsv,summary.txt,counts.tsv,banks.json,flops.tsv,netlist.v,*.il,*.json,*.log}
mkdir -p "$out/rtl" "$out/net"

sed -e 's/#.*//' -e 's/[[:space:]]*$//' -e '/^[[:space:]]*$/d' "$list" > "$out/rtl.rel" \
    || fail "cannot read $list"
[ -s "$out/rtl.rel" ] || fail "RTL file list $list names no file"
: > "$out/rtl.f"
while read -r file; do
    case $file in /*) path=$file ;; *) path=$src/$file ;; esac
    readable "$path" "RTL file (from $list)"
    echo "$path" >> "$out/rtl.f"
done < "$out/rtl.rel"
mapfile -t rtl < "$out/rtl.f"

readable tb/rlm_tb.sv "bench"
readable tb/Makefile "bench makefile"
readable design.json "design file"
for file in tests/cases/workload/commands.txt; do readable "$file" "workload case file"; done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=()
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x16_c2_bm_bist; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
    readable "$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib" "kit Liberty"
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
         "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for model in "${models[@]}"; do readable "$model" "kit model"; done
readable "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "kit Liberty"

# The bench's Verilator options, as tb/Makefile gives them, with our -j
flags=$(sed -n '/^VERILATOR_FLAGS *:=/,/[^\\]$/p' tb/Makefile \
        | sed -e 's/^VERILATOR_FLAGS *:=//' -e 's/\\$//' | tr '\n' ' ')
case $flags in *--top-module*) ;; *) fail "no VERILATOR_FLAGS with --top-module in tb/Makefile" ;; esac
read -r -a vflags <<< "$(echo "$flags" | sed -E "s/-j +[0-9]+/-j $jobs/")"

# The workload run's plusargs and the dsp_clk period, from design.json
run_args=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
runs = [r for r in design["bench"]["plusargs"] if r.split()[0] == "+test=workload"]
period = [c["period_ns"] for c in design["clocks"] if c["port"] == "dsp_clk"]
if len(runs) != 1 or len(period) != 1:
    sys.exit("design.json: no single workload run or dsp_clk period")
print(runs[0], "+period_ns=%s" % period[0])') || fail "cannot read the workload run from design.json"
read -r -a run_args <<< "+verilator+seed+1 $run_args"

{
    echo "source root: $src"
    echo "RTL list: $list"
    if git -C "$src" rev-parse --short HEAD > /dev/null 2>&1; then
        echo "git: $(git -C "$src" rev-parse --short HEAD)$(git -C "$src" diff --quiet HEAD -- rtl || echo ' with changes to rtl/')"
    fi
    echo "RTL digest: $(cat "${rtl[@]}" | sha256sum | cut -c1-16)"
    echo "bench run: ${run_args[*]}"
} > "$out/source.txt"
source_text="$src ($(sed -n 's/^RTL digest: /RTL digest /p' "$out/source.txt"))"

# ---------------------------------------------------------------
# 1-3. Banks and the named netlist
# ---------------------------------------------------------------
echo "enable-duty: reading the RTL of $list"
DUTY_LIST=$out/rtl.f DUTY_OUT=$out yosys -q -l "$out/extract.log" -c "$here/extract.tcl" > /dev/null 2>&1 \
    || { grep -m 5 '^ERROR' "$out/extract.log"; fail "yosys cannot read or reduce the RTL (see $out/extract.log)"; }
python3 "$here/duty.py" banks "$out" || fail "cannot form the banks"
DUTY_OUT=$out yosys -q -l "$out/netlist.log" -c "$here/netlist.tcl" > /dev/null 2>&1 \
    || { grep -m 5 '^ERROR' "$out/netlist.log"; fail "yosys cannot write the named netlist (see $out/netlist.log)"; }
python3 "$here/duty.py" check-named "$out" || fail "the probe names are not on their nets"

# ---------------------------------------------------------------
# 4-5. Bench runs on the RTL and on the netlist
# ---------------------------------------------------------------
build() {  # build NAME SOURCES...
    local name=$1; shift
    echo "enable-duty: verilator, $name bench"
    verilator "${vflags[@]}" -Mdir "$out/$name/obj" -o Vrlm_tb "$@" > "$out/$name/build.log" 2>&1 \
        || { grep -m 5 '%Error' "$out/$name/build.log"; fail "the $name bench does not build (see $out/$name/build.log)"; }
}

run() {  # run NAME EXTRA_PLUSARGS...
    local name=$1; shift
    echo "enable-duty: $name run: ${run_args[*]}"
    "$out/$name/obj/Vrlm_tb" "${run_args[@]}" "$@" < /dev/null > "$out/$name/run.log" 2>&1
    echo "enable-duty: $name run ended with status $? ($(grep -m 1 -E '^BENCH (PASS|FAIL)' "$out/$name/run.log" || echo 'no verdict'))"
}

build rtl "${rtl[@]}" "${models[@]}" tb/rlm_tb.sv
run rtl
build net "$out/netlist.v" "${models[@]}" tb/rlm_tb.sv "$out/probe.sv"
run net "+duty_counts=$out/counts.tsv"

# ---------------------------------------------------------------
# 6. Report
# ---------------------------------------------------------------
python3 "$here/duty.py" report "$out/banks.json" "$out/counts.tsv" "$out/rtl/run.log" "$out/net/run.log" \
    "$out" --source "$source_text" || fail "no duty table"
echo "ENABLE-DUTY PASS"
