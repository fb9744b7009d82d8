#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_interf.py
# Stimulus and expected results for the interf testbench
# ------------------------------------------------------------------
"""Writes stim.hex, expect.hex and expect_avg.hex into the given folder.

stim.hex lines are {op[3:0], 4'b0, payload[31:0]}:
  0 neighbor element word, 1 header (s, half), 2 configuration
  ([8:0] N1 PCI, [17:9] N2 PCI, [18] N1 enable, [19] N2 enable),
  3 check a half, 4 clear, 15 end.
expect.hex holds 128 lines {care, word[15:0]} per check in address
order, expect_avg.hex 16 averages G per check ({n, g} order).
The arithmetic comes from the reference model.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rlm_model import (REF_SYMBOLS, interference_close, interference_terms,  # noqa: E402
                       pilot_offset, variance_update)


def symbol_words(cells, s, values):
    """Neighbor element words of one reference symbol in stream order."""
    words = []
    for k in range(192):
        for n in (0, 1):
            if n not in cells:
                continue
            for port in (0, 1):
                offset = pilot_offset(cells[n], port, REF_SYMBOLS[s])
                if k % 6 != offset:
                    continue
                i, q = values[(n, port, k // 6)]
                word = ((i & 0xFFF) << 20) | ((q & 0xFFF) << 8) | ((1 + n) << 6) | (port << 5)
                words.append(word | (k // 6))
    return words


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    stim = []
    expect = []
    expect_avg = []
    ram = [None] * 256
    average = [[0] * 8, [0] * 8]
    tracked = [None, None]

    def op(code, payload):
        stim.append((code << 36) | (payload & 0xFFFFFFFF))

    def config(cells):
        payload = cells.get(0, 0) | (cells.get(1, 0) << 9)
        payload |= (0 in cells) << 18
        payload |= (1 in cells) << 19
        op(2, payload)

    def clear():
        op(4, 0)
        tracked[0] = tracked[1] = None

    def subframe(cells, half, amplitude=2047, partial=None):
        for s in range(4):
            values = {}
            for n in cells:
                for port in (0, 1):
                    for i in range(32):
                        if amplitude is None:
                            values[(n, port, i)] = (2047, -2048)
                        else:
                            values[(n, port, i)] = (rng.randint(-amplitude - 1, amplitude),
                                                    rng.randint(-amplitude - 1, amplitude))
            op(1, s | (half << 2))
            words = symbol_words(cells, s, values)
            if partial is not None and s == partial:
                for w in words[: len(words) // 2]:
                    op(0, w)
                return
            for w in words:
                op(0, w)
            for n, pci in cells.items():
                for port in (0, 1):
                    pilots = [values[(n, port, i)] for i in range(32)]
                    offset = pilot_offset(pci, port, REF_SYMBOLS[s])
                    for i, z in enumerate(interference_terms(pilots)):
                        addr = (half << 7) | (n << 6) | ((6 * i + offset) // 3)
                        ram[addr] = variance_update(ram[addr], z, s)

        # Close: long-term averages of the subframe
        for n in (0, 1):
            if n not in cells:
                average[n] = [0] * 8
                tracked[n] = None
                continue
            words = [ram[(half << 7) | (n << 6) | q] for q in range(64)]
            average[n] = interference_close(average[n], words, tracked[n] != cells[n])
            tracked[n] = cells[n]

        op(3, half)
        for a in range(128):
            word = ram[(half << 7) | a]
            if (a >> 6) in cells and word is not None:
                expect.append((1 << 16) | (word & 0xFFFF))
            else:
                expect.append(0)
        for n in (0, 1):
            for g in range(8):
                expect_avg.append(average[n][g] & 0xFFFFFF)

    # Equal shift mod 3, back to back on every pilot subcarrier (DR-04)
    cells = {0: 1, 1: 4}
    config(cells)
    for sf in range(3):
        subframe(cells, sf % 2)

    # Different shifts; full-scale pilots saturate the words
    cells = {0: 1, 1: 2}
    config(cells)
    for sf in range(3, 5):
        subframe(cells, sf % 2)
    subframe(cells, 1, amplitude=None)
    subframe(cells, 0, amplitude=None)

    # Another PCI for neighbor 1 restarts its average only
    cells = {0: 7, 1: 2}
    config(cells)
    subframe(cells, 1)

    # A clear in the middle of symbol 4 drops the partial subframe
    cells = {0: 503, 1: 10}
    config(cells)
    subframe(cells, 0, partial=1)
    clear()
    for sf in range(3):
        subframe(cells, sf % 2, amplitude=600)

    # Neighbor 1 disabled, then enabled again
    cells = {1: 257}
    config(cells)
    for sf in range(2):
        subframe(cells, (sf + 1) % 2)
    cells = {0: 503, 1: 257}
    config(cells)
    subframe(cells, 1)

    # No neighbor at all
    cells = {}
    config(cells)
    subframe(cells, 0)

    op(15, 0)

    out.mkdir(parents=True, exist_ok=True)
    (out / "stim.hex").write_text("".join(f"{w:010x}\n" for w in stim))
    (out / "expect.hex").write_text("".join(f"{w:05x}\n" for w in expect))
    (out / "expect_avg.hex").write_text("".join(f"{w:06x}\n" for w in expect_avg))
    print(f"gen_interf: {len(stim)} stimulus lines, {len(expect) // 128} checks")


if __name__ == "__main__":
    main()
