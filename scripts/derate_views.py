#!/usr/bin/env python3
# ------------------------------------------------------------------
# derate_views.py
# Late and early views from the derated flat timing
# ------------------------------------------------------------------
"""derate_views.py RAW FLAT VIEW LATE EARLY [--guard NS]

RAW is the view that write_timing_model wrote, FLAT and VIEW the
figures of scripts/compare_views.tcl on the flat design and on RAW at
every point of the tables. Each value of LATE and EARLY is the raw
value plus the flat figure less the view figure."""

import argparse
import math
import re
import sys
from pathlib import Path

ANALYSES = {
    "setup_rising": ("late", "late"),
    "hold_rising": ("early", "early"),
    "max_clock_tree_path": ("late", "late"),
    "min_clock_tree_path": ("early", "early"),
    "rising_edge": ("late", "early"),
    "combinational": ("late", "early"),
}


class Refused(Exception):
    pass


def larger_is_pessimistic(kind, analysis):
    return analysis == "late" or kind == "hold_rising"


def read_figures(path, label):
    figures = {}
    if not path.is_file() or path.stat().st_size == 0:
        raise Refused(f"{path} is missing or empty")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 10:
            raise Refused(f"{path}:{number}: {len(fields)} fields, not 10")
        if fields[2] != label:
            continue
        try:
            value = float(fields[9])
        except ValueError:
            raise Refused(f"{path}:{number}: no number in '{fields[9]}'")
        key = tuple(fields[3:9])
        if key in figures:
            raise Refused(f"{path}:{number}: a second figure of {' '.join(key)}")
        figures[key] = value
    if not figures:
        raise Refused(f"{path} holds no {label} figure")
    return figures


def widen(arc, points, shifts, flat, view, upward, used):
    """Shifts of the table points, moved towards pessimism where the
    interpolation between two points is optimistic at a load taken in
    between (the middle, the SDC's 20 fF)."""
    if len(points) < 2:
        return shifts
    loads = [float(point) for point in points]
    between = sorted((float(key[5]), key) for key in flat
                     if key[:5] == arc and key[5] not in points)
    moves = [0.0] * len(points)
    for load, key in between:
        if key not in view:
            raise Refused(f"no view figure of {' '.join(key)}")
        used.add(key)
        for index in range(len(loads) - 1):
            if loads[index] < load < loads[index + 1]:
                break
        else:
            raise Refused(f"{' '.join(key)} lies outside the table")
        fraction = (load - loads[index]) / (loads[index + 1] - loads[index])
        timed = view[key] + shifts[index] * (1 - fraction) + shifts[index + 1] * fraction
        error = flat[key] - timed
        move = max(error, 0.0) if upward else min(error, 0.0)
        for end in (index, index + 1):
            if abs(move) > abs(moves[end]):
                moves[end] = move
    return [shift + move for shift, move in zip(shifts, moves)]


def derive(raw_text, flat, view, which, guard, used):
    """Text of the late (which 0) or early (which 1) view."""
    lines = []
    pin = related = kind = table = None
    points = []
    for line in raw_text.splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin, related, kind = match.group(1), "-", None
        elif re.match(r"\s*timing\s*\(", line):
            related, kind = "-", None
        elif (match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)):
            related = match.group(1)
        elif (match := re.match(r"\s*timing_type\s*:\s*(\w+)", line)):
            kind = match.group(1)
            if kind not in ANALYSES:
                raise Refused(f"{pin}: no derivation for the arc type {kind}")
        elif (match := re.match(r"\s*(\w+)\s*\(\s*(\w+)\s*\)\s*\{", line)):
            table = None if kind is None or match.group(1).endswith("_transition") else match.group(1)
            points = []
        elif table and (match := re.match(r'\s*index_1\s*\(\s*"([^"]*)"', line)):
            points = [point.strip() for point in match.group(1).split(",")]
        elif table and (match := re.match(r'(\s*values\s*\(\s*")([^"]*)(".*)$', line)):
            values = [float(value) for value in match.group(2).split(",")]
            loads = points or ["-"]
            if len(loads) != len(values):
                raise Refused(f"{pin} {kind} {table}: {len(values)} values at {len(loads)} points")
            analysis = ANALYSES[kind][which]
            upward = larger_is_pessimistic(kind, analysis)
            arc = (pin, related, kind, table, analysis)
            shifts = []
            for load in loads:
                key = arc + (load,)
                if key not in flat or key not in view:
                    raise Refused(f"no {'flat' if key not in flat else 'view'} figure of {' '.join(key)}")
                used.add(key)
                shifts.append(flat[key] - view[key])
            shifts = widen(arc, points, shifts, flat, view, upward, used)
            derived = []
            for value, shift in zip(values, shifts):
                if upward:
                    derived.append(math.ceil((value + shift + guard) * 1e5) / 1e5)
                else:
                    derived.append(math.floor((value + shift - guard) * 1e5) / 1e5)
            line = match.group(1) + ",".join(f"{value:.5f}" for value in derived) + match.group(3)
            table = None
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw", type=Path)
    parser.add_argument("flat", type=Path)
    parser.add_argument("view", type=Path)
    parser.add_argument("late", type=Path)
    parser.add_argument("early", type=Path)
    parser.add_argument("--guard", type=float, default=0.0001, help="ns towards pessimism")
    args = parser.parse_args()

    try:
        if not args.raw.is_file() or args.raw.stat().st_size == 0:
            raise Refused(f"{args.raw} is missing or empty")
        raw_text = args.raw.read_text()
        library = re.search(r"^library\s*\(\s*(\w+)\s*\)", raw_text, re.M)
        if not library:
            raise Refused(f"{args.raw} names no library")
        flat = read_figures(args.flat, "flat")
        view = read_figures(args.view, "view")

        used = set()
        for which, path in ((0, args.late), (1, args.early)):
            name = f"{library.group(1)}_{('late', 'early')[which]}"
            text = derive(raw_text, flat, view, which, args.guard, used)
            text = text.replace(library.group(0), f"library ({name})", 1)
            text = re.sub(r'^(\s*comment\s*:\s*)"[^"]*"', rf'\1"{name}, derated flat timing"', text,
                          count=1, flags=re.M)
            path.write_text(text)
            print(f"derate_views: wrote {path}")
        unused = sorted(set(flat) - used)
        if unused:
            raise Refused(f"{len(unused)} flat figures of no arc, first {' '.join(unused[0])}")
    except Refused as problem:
        print(f"DERATE FAIL: {problem}")
        return 1
    print(f"derate_views: {len(used)} figures taken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
