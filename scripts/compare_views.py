#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_views.py
# Table of view arcs against the flat sign-off timing
# ------------------------------------------------------------------
"""compare_views.py FIGURES_DIR TABLE --database DB --signoff DIR

Reads view_MODE_CORNER.tsv and flat_MODE_CORNER.tsv, as
scripts/compare_views.tcl writes them, for every mode and corner, and
writes the table. Fails when a file or a figure is missing."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
LABELS = ("view", "flat", "flat_no_ocv")


def read_figures(path, problems):
    figures = {}
    if not path.is_file() or path.stat().st_size == 0:
        problems.append(f"{path} is missing or empty")
        return figures
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 7:
            problems.append(f"{path}:{number}: {len(fields)} fields, not 7")
            continue
        mode, corner, label, port, clock, arc, value = fields
        try:
            figures[(mode, corner, port, clock, arc, label)] = float(value)
        except ValueError:
            problems.append(f"{path}:{number}: no number in '{value}'")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", type=Path)
    parser.add_argument("table", type=Path)
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", required=True)
    args = parser.parse_args()

    problems = []
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            for side in ("view", "flat"):
                figures.update(read_figures(args.figures / f"{side}_{mode}_{corner}.tsv", problems))

    # Every arc needs all three figures
    arcs = sorted({key[:5] for key in figures},
                  key=lambda key: (MODES.index(key[0]), CORNERS.index(key[1]), key[2], key[4]))
    for mode in MODES:
        for corner in CORNERS:
            if not any(key[:2] == (mode, corner) for key in arcs):
                problems.append(f"no figure of {mode} at {corner}")
    for arc in arcs:
        for label in LABELS:
            if arc + (label,) not in figures:
                problems.append(f"{label} {arc[4]} of {arc[2]} missing in {arc[0]} at {arc[1]}")

    if problems:
        for problem in problems:
            print(f"compare: {problem}")
        print(f"COMPARE FAIL: {len(problems)} problems")
        return 1

    lines = [
        "Timing views of rlm against the flat sign-off timing",
        f"Database  {args.database}",
        f"Sign-off  {args.signoff} (SPEF of each corner, committed SDC)",
        "Figures in ns, between the block's ports with buf_2 drivers and 20 fF loads; setup and hold",
        "without uncertainty, clock-to-output from the clock port. No OCV: the flat timing without the",
        "SDC's 5 % derates. Diff: the view less the flat figure, so a negative difference is optimistic.",
        "",
        f"{'Mode':<8} {'Corner':<6} {'Port':<14} {'Clock':<9} {'Arc':<16}"
        f"{'View':>9} {'Flat':>9} {'Diff':>8} {'No OCV':>9} {'Diff':>8}",
    ]
    worst = {"flat": 0.0, "flat_no_ocv": 0.0}
    for arc in arcs:
        mode, corner, port, clock, kind = arc
        view = figures[arc + ("view",)]
        flat = figures[arc + ("flat",)]
        bare = figures[arc + ("flat_no_ocv",)]
        for label, value in (("flat", flat), ("flat_no_ocv", bare)):
            if abs(view - value) > abs(worst[label]):
                worst[label] = view - value
        lines.append(f"{mode:<8} {corner:<6} {port:<14} {clock:<9} {kind:<16}"
                     f"{view:9.3f} {flat:9.3f} {view - flat:+8.3f} {bare:9.3f} {view - bare:+8.3f}")
    lines += [
        "",
        f"Largest difference: {worst['flat']:+.3f} ns against the flat timing, "
        f"{worst['flat_no_ocv']:+.3f} ns against it without OCV ({len(arcs)} arcs)",
    ]

    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"COMPARE PASS: {len(arcs)} arcs of 6 views compared, table in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
