# ------------------------------------------------------------------
# dropped_arc.sed
# Arcs of elem_data[0] taken out of a timing view
# ------------------------------------------------------------------
# scripts/check_liberty.tcl must refuse the view, and the view side of
# scripts/compare_views.tcl must find no setup path from the port.

/^    pin("elem_data\[0\]") {$/,/^    }$/{
    /^      timing() {$/,/^      }$/d
}
