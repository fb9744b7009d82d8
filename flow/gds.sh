#!/bin/sh
# ------------------------------------------------------------------
# gds.sh
# Streams the final rlm layout to GDS
# ------------------------------------------------------------------

set -e
out=${FLOW_OUT:-build/flow/rlm}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros=$(sed -n 's/^ *\(RM_IHPSG13_[^ ]*\)$/\1/p' flow/common.tcl)

# Run-time technology with the LEF paths counted from the DEF's folder,
# since vias are lost without a warning when the paths do not resolve.
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
gds="$platform/gds/sg13g2_stdcell.gds"
for macro in $macros; do
    lefs="$lefs $sram/lef/$macro.lef"
    gds="$gds $sram/gds/$macro.gds"
done
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
    --output $out/klayout.lyt --reference-dir $out --use-relative-paths --lef-files $lefs

# The kit's SRAM GDS holds some bit-cell edge, corner and tap cells empty
export GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_.*'

cd $out
klayout -zz -rd design_name=rlm -rd in_def=final.def -rd in_files="$gds" \
    -rd seal_file= -rd layer_map=$platform/sg13g2.map -rd tech_file=klayout.lyt -rd out_file=final.gds \
    -r $FLOW_HOME/util/def2stream.py
