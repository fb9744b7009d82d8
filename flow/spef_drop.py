#!/usr/bin/env python3
# ------------------------------------------------------------------
# spef_drop.py
# Copy of a SPEF without some nets
# ------------------------------------------------------------------
# spef_drop.py IN OUT NETS_FILE, one net name a line, as odb gives it.
# Nets are compared with their escapes removed.

import re
import sys

MAP_ENTRY = re.compile(r"\*\d+\s")
KEYWORD = re.compile(r"\*[A-Z_]")


def plain(name):
    return name.replace("\\", "")


def main():
    source, target, names_file = sys.argv[1:4]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    dropped = set()
    index = {}
    keep = True
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and MAP_ENTRY.match(line):
                key, name = line.split(None, 1)
                index[key] = plain(name.strip())
            elif in_map and KEYWORD.match(line):
                in_map = False

            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = index.get(key, plain(key))
                keep = name not in wanted
                if not keep:
                    dropped.add(name)
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = True

    missing = wanted - dropped
    if missing:
        sys.exit(f"spef_drop: {len(missing)} nets not in {source}: {sorted(missing)[:5]}")
    print(f"spef_drop: {len(dropped)} nets left out of {target}")


if __name__ == "__main__":
    main()
