#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_views.py
# Table of view arcs against the flat sign-off timing
# ------------------------------------------------------------------
"""compare_views.py FLAT_DIR VIEW_DIR TABLE --tolerance NS --database DB --signoff DIR

Reads flat_MODE_CORNER.tsv from FLAT_DIR and view_MODE_CORNER.tsv from
VIEW_DIR, as scripts/compare_views.tcl writes them, for every mode and
corner, and writes the table. Fails when a file, a figure or a line is
wrong, when a view figure is optimistic against the flat timing by
more than the tolerance, or when it is more pessimistic than the 5 %
derates explain: its margin over the flat timing may not pass the
derates' own share of that figure (flat less flat without OCV) by more
than the tolerance."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
LABELS = {"flat": ("flat", "flat_no_ocv"), "view": ("view",)}
KINDS = ("setup_rising", "hold_rising", "rising_edge", "combinational",
         "min_clock_tree_path", "max_clock_tree_path")


def read_figures(path, side, mode, corner, problems):
    figures = {}
    if not path.is_file() or path.stat().st_size == 0:
        problems.append(f"{path} is missing or empty")
        return figures
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 10:
            problems.append(f"{path}:{number}: {len(fields)} fields, not 10")
            continue
        if tuple(fields[:2]) != (mode, corner) or fields[2] not in LABELS[side]:
            problems.append(f"{path}:{number}: {' '.join(fields[:3])} in the file of {side} {mode} {corner}")
            continue
        if fields[5] not in KINDS or fields[7] not in ("late", "early"):
            problems.append(f"{path}:{number}: unknown arc {fields[5]} {fields[7]}")
            continue
        try:
            value = float(fields[9])
        except ValueError:
            problems.append(f"{path}:{number}: no number in '{fields[9]}'")
            continue
        key = (mode, corner) + tuple(fields[3:9])
        if (key, fields[2]) in figures:
            problems.append(f"{path}:{number}: a second {fields[2]} figure")
        figures[(key, fields[2])] = value
    return figures


def margin(key, view, flat):
    """View less flat, signed so that a negative margin is optimistic."""
    kind, analysis = key[4], key[6]
    upward = analysis == "late" or kind == "hold_rising"
    return (view - flat) if upward else (flat - view)


def describe(key):
    mode, corner, pin, related, kind, table, analysis, load = key
    source = "" if related == "-" else f" from {related}"
    return f"{mode} {corner} {pin}{source} {kind} {table} {analysis}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flat", type=Path)
    parser.add_argument("views", type=Path)
    parser.add_argument("table", type=Path)
    parser.add_argument("--tolerance", type=float, required=True, help="ns of optimism allowed")
    parser.add_argument("--pessimism-tolerance", type=float,
                        help="ns of pessimism allowed beyond the derates' share (default: the tolerance)")
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", required=True)
    args = parser.parse_args()

    if args.pessimism_tolerance is None:
        args.pessimism_tolerance = args.tolerance
    problems = []
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            figures.update(read_figures(args.flat / f"flat_{mode}_{corner}.tsv", "flat", mode, corner, problems))
            figures.update(read_figures(args.views / f"view_{mode}_{corner}.tsv", "view", mode, corner, problems))

    keys = sorted({key for key, label in figures},
                  key=lambda key: (MODES.index(key[0]), CORNERS.index(key[1])) + key[2:])
    for mode in MODES:
        for corner in CORNERS:
            if not any(key[:2] == (mode, corner) for key in keys):
                problems.append(f"no figure of {mode} at {corner}")
    for key in keys:
        for label in ("view", "flat", "flat_no_ocv"):
            if (key, label) not in figures:
                problems.append(f"no {label} figure of {describe(key)} at load {key[7]}")

    if problems:
        for problem in problems[:40]:
            print(f"compare: {problem}")
        if len(problems) > 40:
            print(f"compare: and {len(problems) - 40} more")
        print(f"COMPARE FAIL: {len(problems)} problems")
        return 1

    lines = [
        "Timing views of rlm against the flat sign-off timing",
        f"Database   {args.database}",
        f"Sign-off   {args.signoff} (SPEF of each corner, committed SDC)",
        f"Tolerance  {args.tolerance:.3f} ns of optimism, {args.pessimism_tolerance:.3f} ns of pessimism beyond the derates",
        "Figures in ns, between the block's ports with buf_2 drivers and 20 fF loads. Setup and hold",
        "without uncertainty, clock-to-output and insertion from the clock port. Late figures are timed",
        "on the late view, early figures on the early view. No OCV: the flat timing without the SDC's",
        "5 % derates. Margin: how much more pessimistic the view is, so a negative margin is optimistic.",
        "",
        f"{'Mode':<8} {'Corner':<6} {'Pin':<20} {'Related':<13} {'Arc':<20} {'Table':<16} {'Analysis':<8}"
        f"{'View':>9} {'Flat':>9} {'Margin':>8} {'No OCV':>9} {'Margin':>8}",
    ]
    worst = {}
    optimistic = {}
    unexplained = {}
    largest_excess = (None, None)
    for key in keys:
        mode, corner, pin, related, kind, table, analysis, load = key
        view = figures[(key, "view")]
        flat = figures[(key, "flat")]
        bare = figures[(key, "flat_no_ocv")]
        against = margin(key, view, flat)
        against_bare = margin(key, view, bare)
        for name, value in (("flat", against), ("flat_no_ocv", against_bare)):
            low, high = worst.get(name, ((None, None), (None, None)))
            if low[0] is None or value < low[0]:
                low = (value, key)
            if high[0] is None or value > high[0]:
                high = (value, key)
            worst[name] = (low, high)
        if against < -args.tolerance:
            arc = key[:5] + (analysis,)
            if arc not in optimistic or against < optimistic[arc][0]:
                optimistic[arc] = (against, key)
        # Pessimism beyond the derates' share of this figure
        excess = against - abs(flat - bare)
        if largest_excess[0] is None or excess > largest_excess[0]:
            largest_excess = (excess, key)
        if excess > args.pessimism_tolerance:
            arc = key[:5] + (analysis,)
            if arc not in unexplained or excess > unexplained[arc][0]:
                unexplained[arc] = (excess, key)
        lines.append(f"{mode:<8} {corner:<6} {pin:<20} {related:<13} {kind:<20} {table:<16} {analysis:<8}"
                     f"{view:9.3f} {flat:9.3f} {against:+8.3f} {bare:9.3f} {against_bare:+8.3f}")

    (low, high), (low_bare, high_bare) = worst["flat"], worst["flat_no_ocv"]
    arcs = len({key[:7] for key in keys})
    lines += [
        "",
        f"Figures compared     {len(keys)} ({arcs} arc tables)",
        f"Largest optimism     {max(-low[0], 0.0):.3f} ns, {describe(low[1])} (smallest margin {low[0]:+.3f} ns)",
        f"Largest pessimism    {high[0]:+.3f} ns, {describe(high[1])}",
        f"Without OCV          margins {low_bare[0]:+.3f} ns ({describe(low_bare[1])}) to "
        f"{high_bare[0]:+.3f} ns ({describe(high_bare[1])})",
        f"Optimistic arcs      {len(optimistic)} beyond {args.tolerance:.3f} ns",
        f"Beyond the derates   {largest_excess[0]:+.3f} ns at most, {describe(largest_excess[1])}",
        f"Over-pessimistic     {len(unexplained)} arcs more pessimistic than the derates explain, "
        f"beyond {args.pessimism_tolerance:.3f} ns",
    ]
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-8:]))

    failed = False
    if optimistic:
        for arc, (value, key) in sorted(optimistic.items(), key=lambda item: item[1][0]):
            print(f"OPTIMISTIC {describe(key)} by {-value:.3f} ns at load {key[7]}")
        print(f"COMPARE FAIL: {len(optimistic)} arcs optimistic by more than {args.tolerance:.3f} ns, table in {args.table}")
        failed = True
    if unexplained:
        for arc, (value, key) in sorted(unexplained.items(), key=lambda item: -item[1][0]):
            print(f"PESSIMISTIC {describe(key)} by {value:.3f} ns beyond the derates at load {key[7]}")
        print(f"COMPARE FAIL: {len(unexplained)} arcs more pessimistic than the derates explain by more than "
              f"{args.pessimism_tolerance:.3f} ns, table in {args.table}")
        failed = True
    if failed:
        return 1
    print(f"COMPARE PASS: {len(keys)} figures of {arcs} arc tables within {args.tolerance:.3f} ns, none more "
          f"pessimistic than the derates explain, table in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
