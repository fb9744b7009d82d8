#!/bin/sh
# ------------------------------------------------------------------
# handoff.sh
# Checks and copies the layout and netlist of rlm
# ------------------------------------------------------------------
# handoff.sh gds|lef|netlist|list, or handoff.sh derive MODE CORNER,
# from the repository root

set -e
out=${FLOW_OUT:-build/flow/rlm}
handoff=$out/handoff
mkdir -p $handoff

fail() {
    echo "handoff: $*" >&2
    exit 1
}

# Copied through a temporary name, so that a failed copy leaves no file
publish() {
    cp "$1" "$2.tmp"
    mv "$2.tmp" "$2"
    echo "handoff: wrote $2 ($(wc -c < "$2") bytes)"
}

case $1 in
gds)
    gds=$out/final.gds
    [ -s $gds ] || fail "no GDS $gds"
    top=$($PYTHON_EXE -c "
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
print(' '.join(cell.name for cell in layout.top_cells()))
" $gds) || fail "KLayout cannot read $gds"
    [ "$top" = rlm ] || fail "$gds has the top cells '$top', not rlm alone"
    publish $gds $handoff/rlm.gds
    ;;

lef)
    lef=$out/final.lef
    [ -s $lef ] || fail "no abstract $lef"
    grep -q "^MACRO rlm$" $lef || fail "$lef holds no MACRO rlm"
    pins=$(grep -c "^ *PIN " $lef || true)
    [ "$pins" -gt 0 ] || fail "$lef has no pins"
    echo "handoff: $pins pins in the abstract"

    # Pins against the netlist and the settings, obstructions, keep-out
    LEF_FILE=$lef ${OPENROAD:-openroad} -no_init -exit scripts/check_lef.tcl > $out/logs/check_lef.log 2>&1 \
        || { grep -E "^(FAIL|LEF FAIL)" $out/logs/check_lef.log >&2; fail "$lef is refused, see $out/logs/check_lef.log"; }
    grep -qx "LEF PASS" $out/logs/check_lef.log || fail "no verdict in $out/logs/check_lef.log"
    grep -E "^(check_lef|ok)" $out/logs/check_lef.log
    publish $lef $handoff/rlm.lef
    ;;

netlist)
    netlist=$out/final.v
    def=$out/final.def
    [ -s $netlist ] || fail "no netlist $netlist"
    [ -s $def ] || fail "no DEF $def"

    # Supplies are joined by the layout alone, so the netlist must name
    # none of the supply pins of the cells or macros (VDD!, VDDARRAY!).
    supplies=$(grep -cE '(^|[^A-Za-z0-9_$])(VDD|VSS|VDDARRAY)([^A-Za-z0-9_$]|$)' $netlist || true)
    [ "$supplies" -eq 0 ] || fail "$netlist names a supply in $supplies lines"

    # Every macro of the layout stands in the netlist under its kit name.
    placed=$(grep -cE '^ *- \S+ RM_IHPSG13_\S+ ' $def || true)
    named=$(grep -cE '^ *RM_IHPSG13_\S+ \S+ *\(' $netlist || true)
    [ "$placed" -gt 0 ] || fail "$def places no macro"
    [ "$named" -eq "$placed" ] || fail "$netlist names $named macros, the layout places $placed"
    for macro in $(sed -n 's/^ *\(RM_IHPSG13_[^ ]*\)$/\1/p' flow/common.tcl); do
        grep -qE "^ *$macro " $netlist || fail "$netlist has no $macro"
    done
    echo "handoff: $named macros named, no supply pin"
    publish $netlist $handoff/rlm.v
    ;;

derive)
    # Late and early views from the raw view and its figures
    mode=$2
    corner=$3
    raw=$out/handoff_raw
    [ -n "$mode" ] && [ -n "$corner" ] || fail "usage: handoff.sh derive MODE CORNER"
    ${PYTHON:-python3} scripts/derate_views.py $raw/rlm_${mode}_$corner.lib \
        $raw/flat_${mode}_$corner.tsv $raw/view_${mode}_$corner.tsv \
        $raw/rlm_${mode}_${corner}_late.lib $raw/rlm_${mode}_${corner}_early.lib \
        || fail "no late and early views of $mode at $corner"
    for analysis in late early; do
        view=rlm_${mode}_${corner}_$analysis.lib
        log=$out/logs/check_liberty_${mode}_${corner}_$analysis.log
        LIBERTY_VIEW=$raw/$view LIBERTY_MODE=$mode ${OPENROAD:-openroad} -no_init -exit scripts/check_liberty.tcl \
            > $log 2>&1 || { grep -E "FAIL" $log >&2; fail "$view is refused, see $log"; }
        grep -qx "LIBERTY PASS" $log || fail "no verdict in $log"
    done
    for analysis in late early; do
        publish $raw/rlm_${mode}_${corner}_$analysis.lib $handoff/rlm_${mode}_${corner}_$analysis.lib
    done

    # A view of the earlier single-view plan would be taken for these
    if [ -e $handoff/rlm_${mode}_$corner.lib ]; then
        rm $handoff/rlm_${mode}_$corner.lib
        echo "handoff: removed $handoff/rlm_${mode}_$corner.lib, which carries no derate"
    fi
    ;;

list)
    # Every view of the hand-off, each present and not empty
    missing=0
    count=0
    views="rlm.gds rlm.lef rlm.v rlm_slow.spef rlm_fast.spef"
    for mode in func shift capture; do
        views="$views rlm_$mode.sdc"
        for corner in slow fast; do
            views="$views rlm_${mode}_${corner}_late.lib rlm_${mode}_${corner}_early.lib"
        done
    done
    for view in $views; do
        count=$((count + 1))
        if [ -s $handoff/$view ]; then
            printf "  %-28s %12d bytes\n" $view $(wc -c < $handoff/$view)
        else
            echo "  $view missing or empty" >&2
            missing=$((missing + 1))
        fi
    done
    [ $missing -eq 0 ] || fail "$missing of $count views missing or empty in $handoff"
    echo "handoff: $count views in $handoff"
    ;;

*)
    fail "usage: handoff.sh gds|lef|netlist|list, or handoff.sh derive MODE CORNER"
    ;;
esac
