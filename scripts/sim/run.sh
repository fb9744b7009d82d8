#!/bin/bash
# ------------------------------------------------------------------
# run.sh
# Netlist simulations with Icarus and the kit models
# ------------------------------------------------------------------
# run.sh clkctl|xcheck|scan NETLIST OUTPUT_DIR
# Exits 0 only when the testbench printed its PASS line.

set -o pipefail

kind=$1
netlist=$2
out=$3

case $kind in
    clkctl) verdict=CLKCTL ;;
    xcheck) verdict=SIM-XCHECK ;;
    scan)   verdict=SIM-SCAN ;;
    *)      echo "usage: run.sh clkctl|xcheck|scan NETLIST OUTPUT_DIR"; exit 2 ;;
esac

fail() {
    echo "$kind: $*"
    echo "$verdict FAIL"
    exit 1
}

[ -n "$netlist" ] && [ -s "$netlist" ] || fail "netlist '$netlist' is missing or empty"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
for tool in yosys iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$out"
mkdir -p "$out"

# Run-time copy of the cell models
sed -f "$root/scripts/sim/cell_models.sed" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/cells.v" \
    || fail "cannot prepare the cell models"
models=("$out/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x16_c2_bm_bist; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done

# Flattened netlist and its JSON view
echo "$kind: netlist $netlist"
LOAD_NETLIST=$netlist LOAD_OUT=$out/netlist yosys -q -l "$out/load.log" -c "$root/scripts/sim/load.tcl" \
    > /dev/null || fail "yosys cannot read the netlist (see $out/load.log)"

case $kind in
    clkctl)
        python3 "$root/scripts/sim/netlist.py" probe "$out/netlist.json" "$out/probe.svh" \
            || fail "clock roots not found"
        ;;
    scan)
        python3 "$root/scripts/sim/netlist.py" chains "$out/netlist.json" "$out/chains.svh" "$out/chains.txt" \
            || fail "scan chains cannot be traced"
        ;;
esac
rm -f "$out/netlist.json"

# Compile and run
iverilog -g2012 -DFUNCTIONAL -I "$out" -s ${kind}_tb -o "$out/sim.vvp" \
    "$root/scripts/sim/${kind}_tb.sv" "$out/netlist.v" "${models[@]}" > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; fail "Icarus cannot compile the testbench and netlist"; }

timeout ${SIM_TIMEOUT:-3600} vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log"
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation ended with status $status"

last=$(grep -E "^$verdict (PASS|FAIL)$" "$out/sim.log" | tail -1)
[ "$last" = "$verdict PASS" ] || { [ -n "$last" ] || fail "no verdict in $out/sim.log"; exit 1; }
exit 0
