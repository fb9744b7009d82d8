#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_mapper.py
# Compares the mapper trace and records with the reference
# ------------------------------------------------------------------
"""check_mapper.py SCENARIO LOG: exits 1 unless every record and every
traced S, D, l, w, W and l_eff of the mapper_tb run matches."""

import json
import sys

from mapper_ref import subframe_record, words_to_estimates

CYCLE_LIMIT = 2000


def main():
    scenario = json.load(open(sys.argv[1]))
    lines = open(sys.argv[2]).read().splitlines()
    failures = []

    def fail(text):
        failures.append(text)
        print("ERROR " + text)

    if not any(line == "SIM DONE" for line in lines):
        fail("simulation did not finish")
    if "ERRORS 0" not in lines:
        fail("bench error count missing or not zero")
    for line in lines:
        if line.startswith("ERROR ") or line.startswith("%Error"):
            fail("bench: " + line)

    dropped = {int(line.split()[1]) for line in lines if line.startswith("DROP ")}

    # Trace lines between a start and a record push belong to the next
    # subframe that was not dropped; a clear discards them.
    traces = []
    buffer = []
    start = None
    for line in lines:
        word = line.split()
        if not word:
            continue
        if word[0] == "START":
            buffer = []
            start = int(word[1])
        elif word[0] in ("SD", "L", "W", "WSUM", "LEFF"):
            buffer.append(word)
        elif word[0] == "CLEAR":
            buffer = []
            start = None
        elif word[0] == "END":
            cycles = int(word[1]) - start if start is not None else None
            traces.append((buffer, cycles))
            buffer = []
            start = None

    records = [int(line.split()[1], 16) for line in lines if line.startswith("REC ")]
    kept = [i for i in range(len(scenario["subframes"])) if i not in dropped]
    if len(records) != len(kept) or len(traces) != len(kept):
        fail(f"{len(records)} records and {len(traces)} pushes for {len(kept)} subframes")

    compared = 0
    longest = 0
    for sequence, (index, record, (trace, cycles)) in enumerate(zip(kept, records, traces)):
        desc = scenario["subframes"][index]
        est = None
        if desc["valid"]:
            est_set = next(s["est_set"] for s in reversed(scenario["subframes"][: index + 1])
                           if s["est_set"] >= 0 and s["window"] == desc["window"])
            est = words_to_estimates(scenario["est"][est_set])
        expected, ref, wsum, l_eff = subframe_record(
            desc, est, scenario["noise"][index], scenario["average"][index], scenario["bler"],
            sequence)
        if record != expected:
            fail(f"subframe {index}: record {record:016x}, expected {expected:016x}")
        if not desc["valid"]:
            if trace:
                fail(f"subframe {index}: trace without estimates")
            continue

        got = {"S": [], "D": [], "l": [], "w": []}
        got_wsum = got_leff = None
        for word in trace:
            if word[0] == "SD":
                got["S"].append(int(word[1]))
                got["D"].append(int(word[2]))
            elif word[0] == "L":
                got["l"].append(int(word[1]))
            elif word[0] == "W":
                got["w"].append(int(word[1]))
            elif word[0] == "WSUM":
                got_wsum = int(word[1])
            elif word[0] == "LEFF":
                got_leff = int(word[1])
        for name in ("S", "D", "l", "w"):
            if got[name] != ref[name]:
                bad = next((k for k, (x, y) in enumerate(zip(got[name], ref[name])) if x != y),
                           min(len(got[name]), len(ref[name])))
                fail(f"subframe {index}: {name} differs at data subcarrier {bad} "
                     f"({len(got[name])} traced, {len(ref[name])} expected)")
        if got_wsum != wsum:
            fail(f"subframe {index}: W {got_wsum}, expected {wsum}")
        if got_leff != l_eff:
            fail(f"subframe {index}: l_eff {got_leff}, expected {l_eff}")
        if cycles is None or cycles > CYCLE_LIMIT:
            fail(f"subframe {index}: {cycles} cycles from start to record")
        else:
            longest = max(longest, cycles)
        compared += 1

    print(f"check_mapper: {len(records)} records, {compared} traced subframes, "
          f"{len(dropped)} dropped, longest {longest} cycles")
    print("BENCH FAIL" if failures else "BENCH PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
