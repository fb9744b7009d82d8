#!/usr/bin/env python3
# ------------------------------------------------------------------
# cases.py
# Figure files for the view comparison's own cases
# ------------------------------------------------------------------
"""cases.py DIR writes DIR/CASE/{flat,view}_MODE_CORNER.tsv for the cases
pass, optimistic and pessimistic, in the layout that
scripts/compare_views.tcl writes. Every mode and corner holds one
clock-to-output arc of elem_ready (late and early) and one setup arc of
elem_data[0]. The flat figures with OCV are the figures without OCV
moved by 5 %, as the SDC's derates move them.

- pass: each view figure equals the flat figure with OCV, or is
  0.001 ns more pessimistic.
- optimistic: the late clock-to-output at func slow is 0.010 ns below
  the flat figure.
- pessimistic: the late clock-to-output at shift fast is 0.100 ns above
  the flat figure, past the derates' share of that arc (1.008 against
  0.960 ns without OCV, 0.048 ns)."""

import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
# pin, related, kind, table, analysis, bare figure, OCV factor
ARCS = (
    ("elem_ready", "rx_clk", "rising_edge", "cell_rise", "late", 2.400, 1.05),
    ("elem_ready", "rx_clk", "rising_edge", "cell_rise", "early", 2.000, 0.95),
    ("elem_data[0]", "rx_clk", "setup_rising", "rise_constraint", "late", 0.400, 1.05),
)
SHIFTS = {
    "pass": {},
    "optimistic": {("func", "slow", "late", "rising_edge"): -0.010},
    "pessimistic": {("shift", "fast", "late", "rising_edge"): +0.100},
}


def main():
    out = Path(sys.argv[1])
    for case, shifts in SHIFTS.items():
        folder = out / case
        folder.mkdir(parents=True, exist_ok=True)
        for mode in MODES:
            for corner in CORNERS:
                scale = 1.0 if corner == "slow" else 0.4
                flat_lines, view_lines = [], []
                for pin, related, kind, table, analysis, bare, factor in ARCS:
                    bare_value = bare * scale
                    flat_value = bare_value * factor
                    view_value = flat_value + (0.001 if analysis == "late" else -0.001)
                    view_value += shifts.get((mode, corner, analysis, kind), 0.0)
                    common = [pin, related, kind, table, analysis, "0.020"]
                    flat_lines.append("\t".join([mode, corner, "flat"] + common + [f"{flat_value:.4f}"]))
                    flat_lines.append("\t".join([mode, corner, "flat_no_ocv"] + common + [f"{bare_value:.4f}"]))
                    view_lines.append("\t".join([mode, corner, "view"] + common + [f"{view_value:.4f}"]))
                (folder / f"flat_{mode}_{corner}.tsv").write_text("\n".join(flat_lines) + "\n")
                (folder / f"view_{mode}_{corner}.tsv").write_text("\n".join(view_lines) + "\n")


if __name__ == "__main__":
    main()
