#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_allowance.py
# Setup endpoints that cannot take a spare cell in series
# ------------------------------------------------------------------
"""spare_allowance.py STA_TSV LIST [--allowance NS]

Reads the slack lines of a sign-off timing table (timing/func/
slow_1p08V_125C/sta.tsv of a sign-off run) and writes to LIST every
setup endpoint whose slack is below the allowance that a metal-only
change may take from a path (specification, section 14.2: 1.0 ns),
worst first, with its startpoint, and a count by unit. A change on one
of these paths adds no spare in series. Fails when the table has no
setup slack, or a slack line that does not read."""

import argparse
import sys
from collections import Counter
from pathlib import Path


def unit(pin):
    """The unit of a pin: its first path element, or 'ports'."""
    return pin.split("/", 1)[0] if "/" in pin else "ports"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--allowance", type=float, default=1.0)
    args = parser.parse_args()

    if not args.table.is_file():
        print(f"ALLOWANCE FAIL: no timing table {args.table}")
        return 1
    ends = []
    bad = []
    for number, line in enumerate(args.table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            bad.append(f"{number}: {len(fields)} fields")
            continue
        _, side, role, port, slack, pin, start = fields
        if side != "max" or role not in ("setup", "output setup"):
            continue
        try:
            value = float(slack)
        except ValueError:
            bad.append(f"{number}: slack '{slack}'")
            continue
        ends.append((value, pin, start, role))
    if bad:
        print(f"ALLOWANCE FAIL: {len(bad)} slack lines do not read, first at line {bad[0]}")
        return 1
    if not ends:
        print(f"ALLOWANCE FAIL: no setup slack in {args.table}")
        return 1

    below = sorted(end for end in ends if end[0] < args.allowance)
    units = Counter(unit(pin) for _, pin, _, _ in below)
    lines = [
        f"Setup endpoints below the spare allowance of {args.allowance:.1f} ns",
        f"Table  {args.table}",
        f"{len(below)} of {len(ends)} setup endpoints (registers and output ports)",
        "By unit: " + ", ".join(f"{name} {count}" for name, count in sorted(units.items())),
        "",
        f"{'Slack':>8}  {'Endpoint':<60} Startpoint",
    ]
    lines += [f"{value:8.3f}  {pin:<60} {start}" for value, pin, start, _ in below]
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    print(f"ALLOWANCE LIST: {len(below)} endpoints, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
