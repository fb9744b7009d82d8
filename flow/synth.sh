#!/bin/sh
# ------------------------------------------------------------------
# synth.sh
# Synthesis of rlm through OpenROAD-flow-scripts
# ------------------------------------------------------------------

set -e
root=$(pwd)
work=$root/build/flow/orfs
results=$work/results/ihp-sg13g2/rlm/base
orfs="make -C $FLOW_HOME DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$work RLM_FILELIST=$root/$RLM_FILELIST"

$orfs clean_synth
$orfs $results/1_2_yosys.v

mkdir -p build/flow/rlm/reports
cp $results/1_2_yosys.v build/flow/rlm/synth.v
cp $work/reports/ihp-sg13g2/rlm/base/synth_stat.txt build/flow/rlm/reports/synth_stat.txt
scripts/unit_cells.sh build/flow/rlm/reports/synth_stat.txt > build/flow/rlm/reports/unit_cells.txt
cat build/flow/rlm/reports/unit_cells.txt
