#!/bin/sh
# ------------------------------------------------------------------
# unit_cells.sh
# Cells and area per unit from a synthesis statistic
# ------------------------------------------------------------------
# unit_cells.sh build/flow/rlm/reports/synth_stat.txt

[ -f "$1" ] || { echo "unit_cells.sh: no statistic file '$1'" >&2; exit 1; }

awk '
# Module sections of hierarchical synthesis, e.g. rlm_sync$rlm.u_rx_sync.
/^=== / {
    module = $2
    if (module == "design") { module = ""; next }
    path = module
    sub(/^[^$]*\$/, "", path)
    count = split(path, part, ".")
    unit = (module == "rlm") ? "rlm (top)" : (count >= 2 ? part[2] : module)
    if (!(unit in seen)) { seen[unit] = 1; order[++units] = unit }
    next
}
module != "" && $3 ~ /^(sg13g2|RM_IHPSG13)_/ {
    cell = $3
    if (cell ~ /^RM_IHPSG13_/) { macros[unit] += $1; macro_area[unit] += $2; next }
    cells[unit] += $1
    area[unit] += $2
    if (cell ~ /^sg13g2_buf_/) { buffers[unit] += $1; buffer_area[unit] += $2 }
    if (cell ~ /^sg13g2_(s?df|dl)/) flops[unit] += $1
}
END {
    if (units == 0) { print "unit_cells.sh: no module sections found" > "/dev/stderr"; exit 1 }
    format = "%-18s %8s %8s %8s %7s %12s %12s %7s %12s\n"
    printf format, "Unit", "Cells", "Buffers", "Logic", "Flops", "Area_um2", "Logic_um2", "Macros", "Macro_um2"
    for (i = 1; i <= units; i++) {
        u = order[i]
        printf "%-18s %8d %8d %8d %7d %12.1f %12.1f %7d %12.1f\n", u, cells[u], buffers[u], cells[u] - buffers[u], flops[u], area[u], area[u] - buffer_area[u], macros[u], macro_area[u]
        total_cells += cells[u]; total_buffers += buffers[u]; total_flops += flops[u]
        total_area += area[u]; total_buffer_area += buffer_area[u]; total_macros += macros[u]; total_macro_area += macro_area[u]
    }
    printf "%-18s %8d %8d %8d %7d %12.1f %12.1f %7d %12.1f\n", "Total", total_cells, total_buffers, total_cells - total_buffers, total_flops, total_area, total_area - total_buffer_area, total_macros, total_macro_area
}' "$1"
