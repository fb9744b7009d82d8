#!/usr/bin/env python3
# ------------------------------------------------------------------
# ingest_ref.py
# Ingest reference and unit test case writer
# ------------------------------------------------------------------
# Writes OUT/NAME/{stim,cfg,expect}.hex for the ingest testbench. The
# reference follows Hengelo-RLM radio link monitor, section 3, element
# by element;
# the Gold sequence is computed directly from 3GPP TS 36.211, 7.2.
# Every case is also replayed through the ingest of the reference model,
# which must give the same words and counters.

import functools
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import rlm_model  # noqa: E402

NC = 1600
REFERENCE = {0: 0, 4: 1, 7: 2, 11: 3}
V_PORT = {0: (0, 3), 4: (3, 0), 7: (0, 3), 11: (3, 0)}
FIELDS = [
    ("own_pci", 9), ("seq_offset", 8), ("n1_pci", 9), ("n1_en", 1), ("n2_pci", 9),
    ("n2_en", 1), ("reps", 8), ("loop_gain", 7), ("eesm_scale", 16), ("eesm_beta", 16),
    ("qin", 16), ("qout", 16),
]
DEFAULT = dict(own_pci=0, seq_offset=0, n1_pci=0, n1_en=0, n2_pci=0, n2_en=0, reps=0,
               loop_gain=18, eesm_scale=3939, eesm_beta=266, qin=1311, qout=6554)

# Stimulus operations, {op[7:0], arg[23:0], data[31:0]}
OP_ELEMENT, OP_GAP, OP_APPLY, OP_DRAIN_FLUSH, OP_HARD_FLUSH = 0, 1, 2, 3, 4
OP_CHECK, OP_STALL_ON, OP_STALL_OFF, OP_READY_MODE, OP_END = 5, 6, 7, 8, 9
# Expected words, {tag[7:0], word[31:0]}
TAG_WORD, TAG_SEGMENT, TAG_END = 0, 1, 2

# Latest element index at which the handshake may still be in transit
APPLY_LATENCY = 16


# ---------------------------------------------------------------
# Gold sequence, section 7.2 as written
# ---------------------------------------------------------------
@functools.lru_cache(maxsize=None)
def gold(c_init, length=2 * 256 + 64):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> j) & 1 for j in range(31)]
    for n in range(NC + length):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return tuple(x1[n + NC] ^ x2[n + NC] for n in range(length))


def c_init_of(pci, subframe, symbol):
    ns = 2 * subframe + (symbol >= 7)
    l = symbol % 7
    return (2 ** 10 * (7 * (ns + 1) + l + 1) * (2 * pci + 1) + 2 * pci + 1) % 2 ** 31


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_cfg(cfg):
    value = 0
    for name, bits in FIELDS:
        value = (value << bits) | (cfg[name] & ((1 << bits) - 1))
    return value


# ---------------------------------------------------------------
# Ingest
# ---------------------------------------------------------------
class Ingest:
    def __init__(self):
        self.cfg_next = dict(DEFAULT)
        self.window = dict(DEFAULT)
        self.gen = 0
        self.window_gen = 0
        self.short_count = 0
        self.stray_count = 0
        self.pending = []
        self.words = []
        self.flush()

    def flush(self):
        self.current = None
        self.next_sc = 0
        self.short = False
        self.stray_run = False
        self.window_started = False
        self.rep = 0
        self.written = False

    def apply(self, cfg, eligible):
        self.pending.append((eligible, dict(cfg)))

    def cells(self):
        w = self.window
        cells = [(0, w["own_pci"])]
        if w["n1_en"]:
            cells.append((1, w["n1_pci"]))
        if w["n2_en"]:
            cells.append((2, w["n2_pci"]))
        return cells

    def subcarrier(self, k, data):
        subframe, symbol = self.current
        xi = to_signed(data >> 16, 16)
        xq = to_signed(data, 16)
        for kind, pci in self.cells():
            vshift = pci % 6
            for port in (0, 1):
                if (k - (V_PORT[symbol][port] + vshift)) % 6:
                    continue
                pilot = k // 6
                m = self.window["seq_offset"] + pilot
                c = gold(c_init_of(pci, subframe, symbol))
                a = 1 - 2 * c[2 * m]
                b = 1 - 2 * c[2 * m + 1]
                di = a * xi + b * xq
                dq = a * xq - b * xi
                word = ((di >> 5) & 0xFFF) << 20 | ((dq >> 5) & 0xFFF) << 8 | kind << 6 | port << 5 | pilot
                self.words.append(word)

    def pad(self, first, last):
        if first > last:
            return
        if not self.short:
            self.short = True
            self.short_count += 1
        if self.written:
            for k in range(first, last + 1):
                self.subcarrier(k, 0)

    def begin(self, index, subframe, symbol):
        take_point = not self.window_started or (symbol == 11 and self.rep == self.window["reps"])
        if take_point and self.pending and self.pending[0][0] <= index:
            self.cfg_next = self.pending.pop(0)[1]
            self.gen = (self.gen + 1) % 16
        start = False
        if symbol == 0 and (not self.window_started or self.rep == self.window["reps"]):
            start = True
            self.window_started = True
            self.rep = 0
            self.window = dict(self.cfg_next)
            self.window_gen = self.gen
        elif symbol == 0 and self.window_started:
            self.rep += 1
        self.current = (subframe, symbol)
        self.next_sc = 0
        self.short = False
        self.written = symbol in REFERENCE and self.window_started
        if self.written:
            s = REFERENCE[symbol]
            self.words.append(subframe << 28 | s << 26 | self.rep << 18 | start << 17 | self.window_gen << 13 | 3 << 6)
            if start:
                w = self.window
                payloads = [
                    w["n2_en"] << 19 | w["n1_en"] << 18 | w["n1_pci"] << 9 | w["own_pci"],
                    w["loop_gain"] << 17 | w["reps"] << 9 | w["n2_pci"],
                    w["eesm_scale"], w["eesm_beta"], w["qin"], w["qout"],
                ]
                for number, payload in enumerate(payloads, 1):
                    self.words.append(payload << 8 | 3 << 6 | number)

    def element(self, index, symbol_tag, k, data):
        subframe, symbol = symbol_tag >> 4, symbol_tag & 15
        same = self.current == (subframe, symbol)
        if subframe > 9 or symbol > 13 or k > 191 or (same and k < self.next_sc):
            if not self.stray_run:
                self.stray_count += 1
            self.stray_run = True
            return
        self.stray_run = False
        if not same:
            if self.current is not None:
                self.pad(self.next_sc, 191)
            self.begin(index, subframe, symbol)
        self.pad(self.next_sc, k - 1)
        if self.written:
            self.subcarrier(k, data)
        self.next_sc = k + 1


# ---------------------------------------------------------------
# Case building
# ---------------------------------------------------------------
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Ingest()
        self.stim = []
        self.cfgs = []
        self.expect = []
        self.index = 0
        self.applies = []
        self.take_points = []
        self.events = []

    def op(self, code, arg=0, data=0):
        self.stim.append(code << 56 | (arg & 0xFFFFFF) << 32 | (data & 0xFFFFFFFF))

    def data(self):
        choice = self.rng.random()
        if choice < 0.02:
            return 0x80008000
        if choice < 0.04:
            return 0x7FFF7FFF
        return self.rng.getrandbits(32)

    def element(self, subframe, symbol, k, data=None):
        tag = (subframe & 15) << 4 | (symbol & 15)
        value = self.data() if data is None else data
        m = self.model
        if not (m.current == (subframe, symbol) or subframe > 9 or symbol > 13 or k > 191):
            if not m.window_started or (symbol == 11 and m.rep == m.window["reps"]):
                self.take_points.append(self.index)
        self.model.element(self.index, tag, k, value)
        self.events.append(("element", self.index, tag, k, value))
        self.op(OP_ELEMENT, tag << 16 | (k & 0xFF) << 8, value)
        self.index += 1

    def symbol(self, subframe, symbol, first=0, last=191, gap_chance=0.0):
        for k in range(first, last + 1):
            if gap_chance and self.rng.random() < gap_chance:
                self.op(OP_GAP, 0, self.rng.randint(1, 3))
            self.element(subframe, symbol, k)

    def stream(self, subframe, symbol, count):
        for _ in range(count):
            self.symbol(subframe, symbol)
            symbol += 1
            if symbol == 14:
                symbol = 0
                subframe = (subframe + 1) % 10
        return subframe, symbol

    def apply(self, cfg, settled=False):
        # A settled apply is raised during a gap long enough for the
        # handshake, so the next element may already take it.
        self.cfgs.append(pack_cfg(cfg))
        self.op(OP_APPLY, len(self.cfgs) - 1)
        eligible = self.index if settled else self.index + APPLY_LATENCY
        self.applies.append((self.index, eligible))
        self.model.apply(cfg, eligible)
        self.events.append(("apply", eligible, cfg))
        if settled:
            self.op(OP_GAP, 0, 24)

    def words_out(self):
        self.expect += [TAG_WORD << 32 | word for word in self.model.words]
        self.model.words = []

    def drain_flush(self, cycles=6):
        self.words_out()
        self.op(OP_DRAIN_FLUSH, 0, cycles)
        self.model.flush()
        self.events.append(("flush",))

    def hard_flush(self, cycles=4):
        self.words_out()
        self.expect.append(TAG_SEGMENT << 32)
        self.op(OP_HARD_FLUSH, 0, cycles)
        self.model.flush()
        self.events.append(("flush",))

    def check(self):
        self.words_out()
        m = self.model
        self.op(OP_CHECK, m.gen, (m.short_count & 0xFFFF) << 16 | (m.stray_count & 0xFFFF))

    def cross_check(self):
        # Replay through the reference model's ingest
        class Applies:
            def __init__(self):
                self.queue = []

            def ready(self, index):
                return bool(self.queue) and index >= self.queue[0][0]

            def take(self, index):
                return self.queue.pop(0)[1]

            def busy(self):
                return bool(self.queue)

        applies = Applies()
        words = []
        ingest = rlm_model.Ingest(applies, lambda word, index: words.append(word))
        for event in self.events:
            if event[0] == "element":
                ingest.push(*event[1:])
            elif event[0] == "apply":
                applies.queue.append((event[1], rlm_model.Config(**event[2])))
            else:
                ingest.flush()
        mine = [value & 0xFFFFFFFF for value in self.expect if value >> 32 == TAG_WORD]
        if words != mine:
            first = next(n for n in range(min(len(words), len(mine)) + 1)
                         if n == min(len(words), len(mine)) or words[n] != mine[n])
            sys.exit(f"ingest_ref.py: {self.name}: reference model differs at word {first}")
        m = self.model
        if (ingest.short_count, ingest.stray_count, ingest.gen) != (m.short_count, m.stray_count, m.gen):
            sys.exit(f"ingest_ref.py: {self.name}: reference model counters differ")

    def write(self, out):
        self.check()
        self.cross_check()
        self.op(OP_END)
        self.expect.append(TAG_END << 32)
        # No take point may come while an apply is still in transit
        for raised, eligible in self.applies:
            if eligible > raised and any(raised <= t < eligible for t in self.take_points):
                sys.exit(f"ingest_ref.py: {self.name}: apply at element {raised} is close to a take point")
        folder = pathlib.Path(out) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stim.hex").write_text("".join(f"{v:016X}\n" for v in self.stim))
        (folder / "cfg.hex").write_text("".join(f"{v:029X}\n" for v in self.cfgs) or "0\n")
        (folder / "expect.hex").write_text("".join(f"{v:010X}\n" for v in self.expect))
        words = sum(1 for v in self.expect if v >> 32 == TAG_WORD)
        print(f"{self.name}: {self.index} elements, {words} words, gen {self.model.gen}, "
              f"short {self.model.short_count}, stray {self.model.stray_count}")


def config(**fields):
    cfg = dict(DEFAULT)
    cfg.update(fields)
    return cfg


# Complete stream at one element per cycle: no stall allowed
def case_stream(out):
    case = Case("stream", 1)
    case.apply(config(own_pci=0, n1_pci=1, n1_en=1, n2_pci=2, n2_en=1, seq_offset=219, reps=1,
                      loop_gain=37, eesm_scale=0xABCD, eesm_beta=0x1234, qin=0x5555, qout=0xAAAA),
               settled=True)
    case.op(OP_STALL_ON)
    # Taken at symbol 12, while symbol 0 is being prepared for the first
    case.symbol(8, 11, 0, 99)
    case.apply(config(own_pci=9, n1_pci=1, n1_en=1, n2_pci=2, n2_en=1, seq_offset=219, reps=1,
                      loop_gain=37, eesm_scale=0xABCD, eesm_beta=0x1234, qin=0x5555, qout=0xAAAA))
    case.symbol(8, 11, 100, 191)
    # One window of R = 2 across the subframe wrap. The apply raised in
    # rep 0 waits for symbol 11 of rep 1: all three cells on one residue.
    subframe, symbol = case.stream(8, 12, 2 + 3)
    case.apply(config(own_pci=3, n1_pci=0, n1_en=1, n2_pci=6, n2_en=1, seq_offset=0, reps=0))
    subframe, symbol = case.stream(subframe, symbol, 10)
    case.check()
    subframe, symbol = case.stream(subframe, symbol, 1 + 14 + 8 + 14)
    case.apply(config(own_pci=503, n1_pci=11, n1_en=0, n2_pci=500, n2_en=1, seq_offset=219, reps=2))
    subframe, symbol = case.stream(subframe, symbol, 3 * 14 + 4)
    case.op(OP_STALL_OFF)
    case.write(out)


# Short symbols, gaps, stray elements and jumps, with back-pressure
def case_framing(out):
    case = Case("framing", 2)
    case.op(OP_READY_MODE, 0, 1)
    case.apply(config(own_pci=7, n1_pci=13, n1_en=1, n2_pci=20, n2_en=1, seq_offset=17, reps=0),
               settled=True)
    rng = case.rng
    # Starts directly with symbol 0 at subcarrier 5: padded, sequences prepared
    case.symbol(4, 0, 5, 191)
    subframe, symbol = 4, 1
    for _ in range(60):
        kind = rng.random()
        if kind < 0.15:
            # Cut early
            case.symbol(subframe, symbol, 0, rng.randint(0, 190))
        elif kind < 0.30:
            # Hole inside
            first = rng.randint(1, 150)
            case.symbol(subframe, symbol, 0, first - 1)
            case.symbol(subframe, symbol, first + rng.randint(1, 30), 191)
        elif kind < 0.40:
            # Repeated and out-of-range elements
            case.symbol(subframe, symbol, 0, 99)
            case.element(subframe, symbol, 99)
            case.element(subframe, symbol, 50)
            case.element(12, symbol, 3)
            case.element(subframe, 15, 3)
            case.element(subframe, symbol, 200)
            case.symbol(subframe, symbol, 100, 191)
        elif kind < 0.45:
            # Missing symbols
            symbol += rng.randint(1, 5)
            if symbol >= 14:
                symbol -= 14
                subframe = (subframe + 1) % 10
            case.symbol(subframe, symbol, rng.randint(0, 40), 191)
        elif kind < 0.50:
            # Late start with gaps between elements
            case.symbol(subframe, symbol, rng.randint(1, 180), 191, gap_chance=0.2)
        else:
            case.symbol(subframe, symbol, gap_chance=0.02)
        symbol += 1
        if symbol == 14:
            symbol = 0
            subframe = (subframe + 1) % 10
    case.write(out)


# Flushes: drained and in mid-stream
def case_flush(out):
    case = Case("flush", 3)
    case.apply(config(own_pci=100, n1_pci=101, n1_en=1, n2_pci=0, n2_en=0, seq_offset=5, reps=1),
               settled=True)
    subframe, symbol = case.stream(7, 12, 2 + 14 + 5)
    case.drain_flush()
    case.check()
    # Resumes at symbol 0: a window starts at once
    subframe, symbol = case.stream(3, 0, 14 + 8)
    case.hard_flush()
    # Taken at the first element of symbol 0 after its sequences were
    # prepared with the earlier configuration: prepared again
    case.stream(6, 12, 1)
    case.symbol(6, 13, 0, 150)
    case.apply(config(own_pci=77, n1_pci=78, n1_en=1, n2_pci=0, n2_en=0, seq_offset=60, reps=0))
    case.symbol(6, 13, 151, 191)
    case.stream(7, 0, 14 + 2)
    case.drain_flush()
    # Apply taken before the first window after the flush
    case.apply(config(own_pci=250, n1_pci=97, n1_en=1, n2_pci=98, n2_en=1, seq_offset=200, reps=0),
               settled=True)
    subframe, symbol = case.stream(5, 9, 14)
    # Flush in the middle of a written symbol
    case.symbol(subframe, symbol, 0, 120)
    case.hard_flush(2)
    subframe, symbol = case.stream(subframe, 11, 2 + 14 + 2)
    case.write(out)


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "."
    case_stream(out)
    case_framing(out)
    case_flush(out)


if __name__ == "__main__":
    main()
