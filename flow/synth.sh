#!/bin/sh
# ------------------------------------------------------------------
# synth.sh
# Synthesis of rlm through OpenROAD-flow-scripts
# ------------------------------------------------------------------

set -e
root=$(pwd)
out=${FLOW_OUT:-build/flow/rlm}
filelist=${RLM_FILELIST:-rtl/rlm.f}

# ORFS work folder beside the flow output, so that two runs with
# different FLOW_OUT do not share one
work=$root/$out.orfs
results=$work/results/ihp-sg13g2/rlm/base
orfs="make -C $FLOW_HOME DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$work RLM_FILELIST=$root/$filelist"

$orfs clean_synth
$orfs $results/1_2_yosys.v

mkdir -p $out/reports
cp $results/1_2_yosys.v $out/synth.v
cp $work/reports/ihp-sg13g2/rlm/base/synth_stat.txt $out/reports/synth_stat.txt
scripts/unit_cells.sh $out/reports/synth_stat.txt > $out/reports/unit_cells.txt
cat $out/reports/unit_cells.txt
