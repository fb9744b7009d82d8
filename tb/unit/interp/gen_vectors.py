# ------------------------------------------------------------------
# gen_vectors.py
# Windows and expected estimates for the interpolator bench
# ------------------------------------------------------------------

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import rlm_model as model  # noqa: E402

# Window list: number, own PCI, R, coefficient table, single-pilot
# traffic (0 none, 1 one access in two cycles at most, 2 bursts),
# mapper reads during the window, clear in mid-window.
WINDOWS = [
    (0, 0, 1, 0, 1, 1, 0),
    (1, 4, 4, 0, 2, 1, 0),
    (2, 5, 256, 1, 1, 1, 0),
    (3, 1, 3, 1, 0, 0, 1),
    (255, 2, 100, 2, 1, 1, 0),
    (6, 3, 2, 2, 2, 1, 0),
    (7, 503, 7, 0, 1, 1, 0),
]

SEED = 20240611


def signed_word(value, bits):
    return value & ((1 << bits) - 1)


def interp_cycles(lanes, a):
    """MAC issue cycles of one window under the interpolator's schedule."""
    block = {1: 1, 2: 1, 3: 3, 4: 2}[lanes]

    def groups(jobs):
        return -(-jobs // lanes)

    edge = (17 - (2 - a)) + (18 - a)
    count = edge * groups(2)
    for g in range(0, 53, block):
        blocks = min(block, 53 - g)
        count += 3 * groups(2 * blocks)
    return 12 * count


def coefficient_table(rng, kind):
    table = []
    for index in range(256):
        tap = index % 12
        if kind == 0:
            # Interpolator-like: a centre tap near 1.0 and small side taps
            re = rng.randint(-3000, 3000) + (12000 if tap in (5, 6) else 0)
            im = rng.randint(-1500, 1500)
        elif kind == 1:
            # Full range, both extremes included
            re = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
            im = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
        else:
            re = rng.randint(-9000, 9000)
            im = rng.randint(-9000, 9000)
        table.append((signed_word(re, 16) << 16) | signed_word(im, 16))
    return table


def bank_words(rng, R):
    bank = {}
    top = 8191 * R
    low = -8192 * R
    for port in (0, 1):
        for s in range(4):
            for i in range(32):
                pick = rng.random()
                if pick < 0.05:
                    value = (top, low)
                elif pick < 0.1:
                    value = (low, top)
                else:
                    value = (rng.randint(low, top), rng.randint(low, top))
                bank[(port, s, i)] = value
    return bank


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = random.Random(SEED)
    tables = [coefficient_table(rng, kind) for kind in range(3)]

    params = [len(WINDOWS)]
    banks = []
    expects = []
    cycles = []
    for number, pci, R, table, sp_mode, reader, clear in WINDOWS:
        gen = number % 16
        params.append((number << 56) | (pci << 47) | ((R - 1) << 39) | (table << 37)
                      | (sp_mode << 35) | (reader << 34) | (clear << 33) | (gen << 29))

        bank = bank_words(rng, R)
        for address in range(256):
            port, s, i = address >> 7, (address >> 5) & 3, address & 31
            re, im = bank[(port, s, i)]
            banks.append((signed_word(re, 24) << 24) | signed_word(im, 24))

        estimates = model.interpolate_window(bank, pci, R, tables[table])
        for port in (0, 1):
            for k in range(model.SUBCARRIERS):
                re, im = estimates[port][k]
                expects.append((signed_word(re, 16) << 16) | signed_word(im, 16))

        cycles.extend(interp_cycles(lanes, pci % 3) for lanes in (1, 2, 3, 4))

    def write(name, words, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for word in words:
                handle.write(f"{word:0{digits}x}\n")

    write("params.hex", params, 16)
    write("bank.hex", banks, 12)
    write("coef.hex", [word for table in tables for word in table], 8)
    write("expect.hex", expects, 8)
    write("cycles.hex", cycles, 4)


if __name__ == "__main__":
    main()
