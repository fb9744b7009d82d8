#!/usr/bin/env python3
# ------------------------------------------------------------------
# combiner_cases.py
# Stimulus and expected values for the combiner testbench
# ------------------------------------------------------------------
# combiner_cases.py OUTPUT_DIR [CASE ...]

import cmath
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import rlm_model as model  # noqa: E402


# Case settings: configuration, stream and stand-in timing
CASES = {
    "r1": dict(
        config=model.Config(own_pci=7, n1_pci=9, n1_en=1, n2_pci=14, n2_en=1, reps=0, loop_gain=37),
        first_subframe=8, subframes=6, gen=2, offset=0.013, seed=11,
        gap=0, interp_hold=300, map_delay=40, holds=0, drop=None, flush_at=None),
    "r4": dict(
        config=model.Config(own_pci=101, n1_pci=102, n1_en=1, reps=3, loop_gain=18),
        first_subframe=0, subframes=12, gen=5, offset=-0.021, seed=12,
        gap=20, interp_hold=12000, map_delay=2500, holds=1, drop=None, flush_at=None),
    "resync": dict(
        config=model.Config(own_pci=0, reps=1, loop_gain=18),
        first_subframe=3, subframes=12, gen=9, offset=0.008, seed=13,
        gap=10, interp_hold=100, map_delay=30, holds=0, drop=(3, 1), flush_at=(7, 1, 40)),
}

AMPLITUDE = 900.0
NOISE = 25.0
IDLE_GAP = 400


class Reference(model.Dsp):
    """The model's dsp units, with the combiner's intermediate values kept."""

    def __init__(self):
        self.steps = []
        self.windows = []
        self.subframes = []
        self.headers = []
        self.neighbors = []
        super().__init__()
        self.coef = [0] * 256
        self.bler = [0] * 256

    def _unsync(self):
        super()._unsync()
        self.gens = {}
        self.predicted = None

    def _header(self, header):
        super()._header(header)
        if not (self.synced and self.header is header):
            return
        if self.predicted is not None and self.predicted != self.theta:
            raise model.ModelError("theta at the header differs from the prediction")
        self.headers.append((header["s"], header["subframe"] & 1))
        if header["start"]:
            self.gens[self.window] = header["gen"]

    def _symbol(self):
        header = self.header
        symbol = model.REF_SYMBOLS[header["s"]]
        for word in self.element_buffer:
            if (word >> 6 & 3) in (model.KIND_NBR1, model.KIND_NBR2):
                self.neighbors.append(word)
        theta = self.theta
        super()._symbol()

        # Phase of the next reference symbol in sequence
        time = 14 * header["subframe"] + symbol
        step = 4 if header["s"] in (0, 2) else 3
        self.predicted = model.nco_advance(theta, self.freq, time + step, time)
        sine, cosine = model.sin_cos(self.predicted)
        self.steps.append((symbol, self.freq & 0xFFFFFF, sine, cosine))

    def _subframe_done(self):
        header = self.header
        if header["rep"] == self.config.R - 1:
            bank = self.banks[self.bank_index]
            words = []
            for address in range(256):
                port, s, i = address >> 7, address >> 5 & 3, address & 31
                ei, eq = bank[(port, s, i)]
                words.append((ei & 0xFFFFFF) << 24 | (eq & 0xFFFFFF))
            self.windows.append((self.window & 0xFF, self.bank_index, words))
        super()._subframe_done()
        noise = self.trace[-1][5]
        prev_ok = int(self.window > 0 and self.gens.get(self.window - 1) == self.gens[self.window])
        self.subframes.append((header["subframe"], header["subframe"] & 1, self.window & 0xFF,
                               int(header["rep"] == self.config.R - 1), prev_ok, noise))


def symbol_words(config, subframe, symbol, rotation, channel, rng):
    """Element words of one reference symbol in subcarrier order."""
    entries = []
    for order, (kind, pci) in enumerate(config.cells()):
        for port in (0, 1):
            for i in range(model.PILOTS):
                k = model.pilot_subcarrier(pci, port, symbol, i)
                if kind == model.KIND_OWN:
                    value = channel[port][i] * rotation
                    value += complex(rng.gauss(0, NOISE), rng.gauss(0, NOISE))
                    xi = max(-2048, min(2047, round(value.real)))
                    xq = max(-2048, min(2047, round(value.imag)))
                else:
                    xi = rng.randint(-1500, 1500)
                    xq = rng.randint(-1500, 1500)
                entries.append((k, 2 * order + port, model.element_word(xi, xq, kind, port, i)))
    return [word for _, _, word in sorted(entries)]


def build_stream(case):
    config = case["config"]
    rng = random.Random(case["seed"])
    channel = [[AMPLITUDE * (1.0 + 0.3 * math.cos(0.2 * i + port))
                * cmath.exp(1j * (0.4 * port + 0.15 * i)) for i in range(model.PILOTS)]
               for port in (0, 1)]
    stream = []
    rep = 0
    for count in range(case["subframes"]):
        subframe = (case["first_subframe"] + count) % 10
        for s, symbol in enumerate(model.REF_SYMBOLS):
            if case["drop"] == (count, s):
                stream.append(("G", IDLE_GAP))
                continue
            start = int(s == 0 and rep == 0)
            stream.append(("W", model.header_word(subframe, s, rep, start, case["gen"])))
            if start:
                stream.extend(("W", word) for word in model.config_words(config))
            absolute = 14 * count + symbol
            rotation = cmath.exp(2j * math.pi * case["offset"] * absolute)
            words = symbol_words(config, subframe, symbol, rotation, channel, rng)

            # A flush in the middle of a symbol ends the subframe, and the
            # stream resumes with a window start.
            if case["flush_at"] is not None and case["flush_at"][:2] == (count, s):
                stream.extend(("W", word) for word in words[:case["flush_at"][2]])
                stream.append(("F", 0))
                rep = config.reps
                break
            stream.extend(("W", word) for word in words)
        rep = 0 if rep == config.reps else rep + 1
    return stream


def write_case(name, case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    stream = build_stream(case)

    reference = Reference()
    index = 0
    for kind, value in stream:
        if kind == "W":
            reference.push(value, index)
            index += 1
        elif kind == "F":
            reference.flush()

    lines = []
    for kind, value in stream:
        lines.append(f"W {value:08x}" if kind == "W" else f"{kind} {value}")
    (folder / "stream.txt").write_text("\n".join(lines) + "\n")

    (folder / "steps.txt").write_text(
        "".join(f"{symbol} {freq:06x} {sine} {cosine}\n"
                for symbol, freq, sine, cosine in reference.steps))
    (folder / "windows.txt").write_text(
        "".join(f"{win} {bank} " + " ".join(f"{word:012x}" for word in words) + "\n"
                for win, bank, words in reference.windows))
    (folder / "subframes.txt").write_text(
        "".join(f"{subframe} {half} {win} {use_cur} {prev_ok} "
                + " ".join(str(n) for n in noise) + "\n"
                for subframe, half, win, use_cur, prev_ok, noise in reference.subframes))
    (folder / "headers.txt").write_text(
        "".join(f"{s} {half}\n" for s, half in reference.headers))
    (folder / "neighbors.txt").write_text(
        "".join(f"{word:08x}\n" for word in reference.neighbors))
    (folder / "settings.txt").write_text(
        f"{case['config'].R} {case['gap']} {case['interp_hold']} {case['map_delay']} "
        f"{case['seed']} {reference.resync_count} {reference.freq & 0xFFFFFF:06x} "
        f"{case['holds']}\n")

    loops = sum(1 for step in reference.steps if step[0] in (7, 11))
    print(f"combiner_cases.py: {name}: {index} words, {len(reference.steps)} steps "
          f"({loops} loop updates), {len(reference.windows)} windows, "
          f"{len(reference.subframes)} subframes, resync count {reference.resync_count}")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: combiner_cases.py OUTPUT_DIR [CASE ...]")
    output = pathlib.Path(sys.argv[1])
    names = sys.argv[2:] or list(CASES)
    for name in names:
        if name not in CASES:
            sys.exit(f"combiner_cases.py: unknown case '{name}'")
        write_case(name, CASES[name], output / name)


if __name__ == "__main__":
    main()
