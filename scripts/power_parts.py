#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_parts.py
# Workload power of rlm by part, from the sign-off power check
# ------------------------------------------------------------------
"""Usage: power_parts.py INSTANCES_TSV [REPORT_JSON]

Reads power/instances.tsv of the sign-off power check and prints the
power by part in mW with the instance count of each part. With the
sign-off's report.json, the sum must match its power_mw within 0.1 %.
"""

import csv
import json
import re
import sys

PARTS = [
    ("Spare cells", lambda name, cell: name.startswith("spare_")),
    ("Clock wire repeaters", lambda name, cell: name.startswith("clkwire_")),
    ("Tree leaf buffers, dsp", lambda name, cell: name.startswith("clkbuf_leaf") and "clk_dsp_root" in name),
    ("Tree upper buffers, dsp", lambda name, cell: name.startswith("clkbuf_") and "clk_dsp_root" in name),
    ("Tree buffers, rx and apb", lambda name, cell: name.startswith("clkbuf_")
     and ("clk_rx_root" in name or "clk_apb_root" in name)),
    ("Tree buffers below gates", lambda name, cell: name.startswith("clkbuf_")),
    ("Tree pads and dummy loads", lambda name, cell: name.startswith(("clkpad_", "clkload"))),
    ("Functional clock gates", lambda name, cell: cell.startswith("sg13g2_slgcp_") and not name.startswith("u_clkctl_")),
    ("Registers", lambda name, cell: re.match(r"sg13g2_(s?dfr|dll|dfrbp|sdfr)", cell) is not None),
    ("SRAM macros", lambda name, cell: cell.startswith("RM_IHPSG13_")),
    ("Other cells", lambda name, cell: True),
]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    power = {part: 0.0 for part, _ in PARTS}
    count = {part: 0 for part, _ in PARTS}
    try:
        with open(sys.argv[1], newline="") as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_parts: {error}")
    if not rows or rows[0][:2] != ["instance", "cell"] or rows[0][-1] != "total_w":
        sys.exit(f"power_parts: {sys.argv[1]} has no instance table header")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(rows[0]):
            sys.exit(f"power_parts: line {number} has {len(row)} fields")
        name, cell = row[0], row[1]
        try:
            total = float(row[-1])
        except ValueError:
            sys.exit(f"power_parts: line {number}: unreadable power {row[-1]!r}")
        for part, match in PARTS:
            if match(name, cell):
                power[part] += total * 1e3
                count[part] += 1
                break
    if len(rows) < 2:
        sys.exit("power_parts: no instance")

    total = sum(power.values())
    print(f"{'Part':<28} {'mW':>8} {'Instances':>10}")
    for part, _ in PARTS:
        print(f"{part:<28} {power[part]:8.2f} {count[part]:10,d}")
    print(f"{'Total':<28} {total:8.2f} {sum(count.values()):10,d}")

    if len(sys.argv) == 3:
        try:
            with open(sys.argv[2]) as stream:
                figures = json.load(stream)["figures"]
            reported = float(figures["power_mw"])
        except (OSError, KeyError, ValueError, TypeError) as error:
            sys.exit(f"power_parts: no power_mw in {sys.argv[2]} ({error})")
        if abs(total - reported) > 1e-3 * reported:
            sys.exit(f"power_parts: the parts add up to {total:.3f} mW, the sign-off gives {reported:.3f} mW")
        print(f"power_mw of the sign-off: {reported:.3f}")


if __name__ == "__main__":
    main()
