# ------------------------------------------------------------------
# missing_port.sed
# elem_valid taken out of a timing view
# ------------------------------------------------------------------
# scripts/check_liberty.tcl must refuse the view.

/^    pin("elem_valid") {$/,/^    }$/d
