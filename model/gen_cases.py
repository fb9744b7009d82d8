#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py
# Test case generator for the rlm testbench
# ------------------------------------------------------------------

import argparse
import filecmp
import math
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coefficients
import rlm_model as model
from rlm_model import Config


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_cases.py"

SYMBOL_SECONDS = 1e-3 / 14
FULL_SCALE = 4000.0
RX_PERIOD_NS = 16.276
DSP_PERIOD_NS = 8.695
SUBFRAME_DSP_CYCLES = int(model.SYMBOLS * model.SUBCARRIERS * RX_PERIOD_NS / DSP_PERIOD_NS)
SEQ_OFFSET = 91
TAKE_GUARD = 400
RESYNC_EVENTS = ((0, 5), (5, 5), (0, 6), (0, 6), (0, 7), (0, 7))
FREQ_READ_ELEMENTS = 96

# A table access waits for one window's read of the coefficient table at most, 4,608 + 20
# dsp_clk cycles at LANES = 1. The limit is the subframe of 5,031 cycles that a window has
# at R = 1, which leaves room for the request's crossings and is well below two reads.
TABLE_READ_LIMIT = SUBFRAME_DSP_CYCLES
STARVE_SUBFRAMES = 6
STARVE_READ_AFTER = 2

# apb resets in a coefficient read's wait, and the accesses after them: the TBL_ADDR
# written first (0 for none) and whether TBL_DATA is written
WAIT_INDEX = 73
WAIT_ACCESSES = ((0x000, 0), (0x00C, 0), (0x1FF, 1))
WAIT_TRIES = 9
WAIT_DELAY_FIRST_NS = 1010
WAIT_DELAY_STEP_NS = 246
WAIT_LENGTH_FIRST_NS = 50
WAIT_LENGTH_LAST_NS = 75

# Elements of symbol 0 ahead of each try (2.6 us), so that the interpolator has started
# the window before it, with the take point 416 elements on
WAIT_ELEMENT = 160

# The gap drains the windows queued by the stream before it, three reads of the table
WAIT_DRAIN_CYCLES = int(3 * TABLE_READ_LIMIT * DSP_PERIOD_NS / RX_PERIOD_NS)

# The access after the reset can wait for the cut read's window and then for its own
WAIT_LIMIT = 2 * TABLE_READ_LIMIT

# apb reset positions in a TBL_DATA write, ns after its setup phase begins
CUT_FIRST_NS = 27
CUT_LAST_NS = 49
CUT_LENGTHS_NS = ((1, 50), (128, 75))

# Delays of the second flush after element 71 of a resumed symbol 0, rx_clk cycles
FLUSH_DELAYS = range(41)

# apb resets after a take, (width, delay, rx_clk period) in ns, the delay from the rx_clk
# edge that takes the first element of symbol 11, and the elements of the next symbol 11,
# which takes the default apply, ahead of the CTRL and GEN reads. A period other than 0
# holds for the reset and the CTRL reads after it. Ingest then still acknowledges the cut
# apply when the register file first samples it, so only ingest's busy level holds back
# the default apply.
TAKE_RESETS_NS = ((2, 1, 0), (20, 9, 0), (5, 50, 0), (10, 110, 0),
                  (2, 1, 61), (10, 9, 53), (5, 70, 57))
TAKE_READ_ELEMENTS = 64

# apb resets early in a subframe, each followed at once by a write of one staged register
# without APPLY, (width in ns, address, value). The reset falls at an apb_clk drive point,
# so the widths put the release 24, 1, 2, 23 and 24 ns ahead of the next apb_clk edge.
STAGED_RESETS_NS = ((50, 0x010, 318 | SEQ_OFFSET << 16),
                    (123, 0x014, 322 | 1 << 15),
                    (172, 0x018, 1 | 30 << 16),
                    (201, 0x01C, 3000 | 350 << 16),
                    (250, 0x020, 16384 | 65535 << 16))

# An apply taken with rx_clk slowed to this period, then APPLY written as soon as
# CTRL.APPLY reads 0 and a CELL write at once. Ingest's busy level falls one rx_clk cycle
# after its acknowledge, nine apb_clk cycles at this period, so it is still high when
# both writes have ended. At 175 ns and below the CELL write would end after it.
APPLY_WAIT_PERIOD_NS = 227
APPLY_WAIT_READS = 256
APPLY_WAIT_CELL = 223 | SEQ_OFFSET << 16

FILES = ("commands.txt", "elements.hex", "records.hex", "coef.hex", "bler.hex")


# ------------------------------------------------------------------
# Random source
# ------------------------------------------------------------------

class Source:
    # Uniform and normal variates are built from the raw PCG64 output so that the cases do
    # not depend on the variate algorithms of one numpy release.
    def __init__(self, seed):
        self.bits = np.random.PCG64(seed)

    def uniform(self, count):
        raw = self.bits.random_raw(count)
        return (raw >> np.uint64(11)).astype(np.float64) * 2.0 ** -53

    def normal(self, count):
        radius = np.sqrt(-2.0 * np.log(1.0 - self.uniform(count)))
        return radius * np.cos(2 * np.pi * self.uniform(count))

    def complex_normal(self, count):
        return (self.normal(count) + 1j * self.normal(count)) / math.sqrt(2)

    def qpsk(self, count):
        raw = self.bits.random_raw(count)
        real = 1.0 - 2.0 * (raw & np.uint64(1)).astype(np.float64)
        imag = 1.0 - 2.0 * ((raw >> np.uint64(1)) & np.uint64(1)).astype(np.float64)
        return (real + 1j * imag) / math.sqrt(2)


# ------------------------------------------------------------------
# Radio scene
# ------------------------------------------------------------------

class Cell:
    def __init__(self, pci, source, delay_spread_us=2.0, paths=6, loaded=True):
        self.pci = pci
        self.loaded = loaded
        subcarriers = np.arange(model.SUBCARRIERS)
        self.response = []
        for _ in range(2):
            delays = source.uniform(paths) * delay_spread_us * 1e-6
            gains = source.complex_normal(paths) / math.sqrt(paths)
            phases = np.exp(-2j * np.pi * np.outer(subcarriers, delays) * coefficients.SPACING_HZ)
            self.response.append(phases @ gains)


class Air:
    def __init__(self, cells, noise_db, offset_hz=0.0, seq_offset=SEQ_OFFSET):
        self.cells = [(cell, 10 ** (gain_db / 20)) for cell, gain_db in cells]
        self.noise = 10 ** (noise_db / 20)
        self.offset_hz = offset_hz
        self.seq_offset = seq_offset


def synthesize(air, subframe, symbol, time, source):
    total = np.zeros(model.SUBCARRIERS, dtype=complex)
    for cell, gain in air.cells:
        h0, h1 = cell.response
        values = (h0 * source.qpsk(model.SUBCARRIERS)
                  + h1 * source.qpsk(model.SUBCARRIERS)) / math.sqrt(2)
        # An unloaded cell sends its reference signals only. Its data is still drawn, so
        # that the other cells' variates do not depend on the load.
        if not cell.loaded:
            values[:] = 0
        if symbol in model.REF_SYMBOLS:
            signs = model.pilot_signs(cell.pci, subframe, symbol, air.seq_offset)
            reference = np.array([complex(a, b) for a, b in signs]) / math.sqrt(2)
            for port in (0, 1):
                offset = model.pilot_offset(cell.pci, port, symbol)
                values[offset::6] = cell.response[port][offset::6] * reference
        total += gain * values
    total *= np.exp(2j * np.pi * air.offset_hz * SYMBOL_SECONDS * time)
    total += air.noise * source.complex_normal(model.SUBCARRIERS)
    total *= FULL_SCALE
    real = np.clip(np.floor(total.real + 0.5), -32768, 32767).astype(int)
    imag = np.clip(np.floor(total.imag + 0.5), -32768, 32767).astype(int)
    return [(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF) for i, q in zip(real, imag)]


# ------------------------------------------------------------------
# Scenario builder
# ------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, title, first_subframe=0):
        self.name = name
        self.title = title
        self.source = Source(seed)
        self.first_subframe = first_subframe
        self.time = 11
        self.elements = []
        self.commands = []
        self.pending = None
        self.current = []
        self.coef = coefficients.coefficient_table()
        self.bler = coefficients.bler_table()

    def tag(self, time):
        return ((self.first_subframe + time // model.SYMBOLS) % 10) << 4 | time % model.SYMBOLS

    def command(self, line):
        self._close()
        self.commands.append(line)

    def cfg(self, config):
        self.command(config.command())

    def _close(self):
        if self.pending is not None:
            first, count = self.pending
            if count:
                self.commands.append("elements %d %d" % (first, count))
            self.pending = None

    def put(self, symbol_tag, subcarrier, data):
        if self.pending is None:
            self.pending = (len(self.elements), 0)
        self.elements.append((symbol_tag, subcarrier, data))
        self.pending = (self.pending[0], self.pending[1] + 1)

    def begin(self, air, edit=None):
        if self.current:
            raise ValueError("previous symbol not finished")
        symbol_tag = self.tag(self.time)
        data = synthesize(air, symbol_tag >> 4, symbol_tag & 15, self.time, self.source)
        elements = [(symbol_tag, subcarrier, value) for subcarrier, value in enumerate(data)]
        if edit is not None:
            elements = edit(elements)
        self.current = elements
        self.time += 1

    def emit(self, count=None):
        count = len(self.current) if count is None else count
        for element in self.current[:count]:
            self.put(*element)
        self.current = self.current[count:]

    def symbols(self, air, count, edits=None):
        for _ in range(count):
            self.begin(air, (edits or {}).get(self.time % model.SYMBOLS))
            self.emit()

    def reference_symbols(self, air, count):
        # the other symbols are absent from the stream
        for _ in range(count):
            while self.time % model.SYMBOLS not in model.REF_SYMBOLS:
                self.time += 1
            self.symbols(air, 1)

    def subframes(self, air, count):
        self.symbols(air, count * model.SYMBOLS)

    def until(self, air, symbol, subcarrier):
        while self.time % model.SYMBOLS != symbol:
            self.symbols(air, 1)
        self.begin(air)
        self.emit(subcarrier)

    def to_subframe_start(self, air):
        if self.current:
            self.emit()
        while self.time % model.SYMBOLS != 0:
            self.symbols(air, 1)

    def end(self):
        if self.current:
            self.emit()
        self.command("end")


def scene(source, cells, noise_db, offset_hz=0.0, seq_offset=SEQ_OFFSET):
    return Air([(Cell(pci, source), gain) for pci, gain in cells], noise_db, offset_hz, seq_offset)


def configure(own, n1=None, n2=None, reps=0, **extra):
    return Config(own_pci=own, seq_offset=SEQ_OFFSET,
                  n1_pci=n1 or 0, n1_en=int(n1 is not None),
                  n2_pci=n2 or 0, n2_en=int(n2 is not None), reps=reps, **extra)


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def case_workload():
    case = Case("workload", 101, "Sustained input at R = 1, own cell and two neighbors on own data",
                first_subframe=4)
    air = scene(case.source, [(17, 0.0), (30, -8.0), (43, -11.0)], -20.0, 60.0)
    case.cfg(configure(17, 30, 43))
    case.command("tables")
    case.symbols(air, 3)
    case.subframes(air, 10)
    case.command("wait_records ?")
    case.command("apb_read 0x04C ? 0xFFFF")
    case.command("apb_read 0x058 ? 0xF")
    case.command("apb_read 0x050 ? 0xFFFF")
    case.command("apb_read 0x004 ? 0x1")
    case.end()
    return case


def reset_case(name, seed, domain, cycles, own, neighbor, first_subframe, new_reps=None):
    titles = {
        "rx": "Reset of the rx domain alone in reference symbol 4, R = 2, then R = 4",
        "dsp": "Reset of the dsp domain alone in reference symbol 7, tables kept, R = 2, "
               "then R = 3; dsp reset with bist_start held high after a test",
        "apb": "Reset of the apb domain alone in reference symbol 4, R = 2; apb resets "
               "just after seven takes of an apply, three with rx_clk slowed, R = 1; a staged "
               "write just after each of five apb resets; APPLY and CELL written as soon as "
               "an apply ends with rx_clk slowed",
    }
    case = Case(name, seed, titles[domain], first_subframe)
    air = scene(case.source, [(own, 0.0), (neighbor, -6.0)], -18.0, 40.0)
    config = configure(own, neighbor, reps=1)
    case.cfg(config)
    case.command("tables")
    case.subframes(air, 3)
    case.until(air, 7 if domain == "dsp" else 4, 100)
    case.command("reset %s %d" % (domain, cycles))
    if domain == "dsp":
        case.command("tables_check")
    if domain == "apb":
        case.command("apb_read 0x018 ? 0xFFFFFFFF")
        case.command("apb_read 0x014 ? 0xFFFFFFFF")
        case.cfg(config)
    case.emit()
    case.to_subframe_start(air)
    if new_reps is None:
        case.subframes(air, 4)
    else:
        # first window after the reset, then a change of R
        case.subframes(air, 2)
        case.command("wait_records ?")
        case.cfg(configure(own, neighbor, reps=new_reps))
        case.subframes(air, 6)
    case.command("wait_records ?")
    case.command("apb_read 0x058 ? 0xF")
    if domain == "dsp":
        held_bist_start(case, air)
    if domain == "apb":
        other = configure(own, neighbor, loop_gain=30, eesm_scale=3000, eesm_beta=350,
                          qin=1000, qout=7000)
        take_resets(case, air, other, TAKE_RESETS_NS)
        both = scene(case.source, [(own, 0.0), (neighbor, -6.0), (0, -3.0)], -18.0, 40.0)
        staged_resets(case, both, other, STAGED_RESETS_NS)
        apply_wait(case, both, other, APPLY_WAIT_CELL, APPLY_WAIT_PERIOD_NS)
    case.end()
    return case


def take_resets(case, air, config, tries):
    # At R = 1 every symbol 11 is a take point. Each apb reset cuts the handshake of an
    # apply of config just after its take, and the default apply that follows is taken at
    # the next symbol 11, so the windows alternate between config and the defaults.
    for width, delay, period in tries:
        case.cfg(config)
        case.emit()
        case.until(air, 11, 0)
        if period:
            case.command("rx_period %d" % period)
        case.command("apply_reset %d %d" % (width, delay))
        if period:
            case.command("rx_period 0")
        case.emit()
        case.until(air, 11, TAKE_READ_ELEMENTS)
        case.command("apb_read 0x004 ? 0x1")
        case.command("apb_read 0x058 ? 0xF")
    case.to_subframe_start(air)


def staged_resets(case, air, config, writes):
    # config is taken at the symbol 11 of the first subframe. Each try then resets the apb
    # domain early in the next subframe and writes one staged register, whose default
    # apply is taken at that subframe's symbol 11, so every window after a try must carry
    # the defaults.
    case.cfg(config)
    case.subframes(air, 1)
    for width, address, value in writes:
        case.until(air, 2, 50)
        case.command("reset_write %d 0x%03X 0x%08X" % (width, address, value))
        case.command("apb_read 0x%03X ? 0xFFFFFFFF" % address)
        case.emit()
        case.to_subframe_start(air)


def apply_wait(case, air, config, cell, period):
    # config is taken at the first element of symbol 11 and its handshake ends with
    # rx_clk slowed. The APPLY written then carries config again and is taken a subframe
    # later, and the CELL written after it only with the APPLY after that.
    case.cfg(config)
    case.until(air, 11, 1)
    case.command("rx_period %d" % period)
    case.command("apply_write %d 0x010 0x%08X" % (APPLY_WAIT_READS, cell))
    case.command("rx_period 0")
    case.command("apb_read 0x010 ? 0xFFFFFFFF")
    case.emit()
    case.to_subframe_start(air)
    case.until(air, 2, 50)
    case.command("apb_write 0x004 0x1")
    case.emit()
    case.to_subframe_start(air)
    case.subframes(air, 2)
    case.command("apb_read 0x058 ? 0xF")


def held_bist_start(case, air):
    # A test started by a rising edge leaves bist_start high. The dsp reset that
    # follows must start none and keep the tables, and a new edge must start one.
    case.begin(air)
    case.emit(50)
    case.command("bist_start 1")
    case.command("tables")
    case.emit()
    case.until(air, 7, 100)
    case.command("reset dsp 30")
    case.emit()
    case.command("bist_start 0")
    case.until(air, 11, 50)
    case.command("mbist")
    case.emit()
    case.symbols(air, 2)


def resync_events(case, air, events):
    # Three subframes of reference symbols alone arrive faster than the first
    # window is estimated and mapped, so the third window start waits, and with two
    # neighbors the combiner then ends that subframe's symbol 11 just behind the
    # stream. The two gaps of an event, in
    # rx_clk cycles before symbol 11 of the first subframe and after symbol 11 of
    # the third, place the header out of sequence in one of the six cycles in
    # which the loop's angle is in the CORDIC. They were set with a probe of the
    # RTL, and any change to the case ahead of them moves those cycles.
    case.reference_symbols(air, 1)
    for shift, gap in events:
        case.reference_symbols(air, 2)
        if shift:
            case.command("gap %d" % shift)
        case.reference_symbols(air, 9)
        case.command("gap %d" % gap)
        case.time += 2 + model.SYMBOLS
        case.command("resync")
        case.begin(air)
        case.emit(FREQ_READ_ELEMENTS)
        case.command("apb_read 0x044 ? 0xFFFFFF")
        case.emit()


def case_framing():
    case = Case("framing", 105, "Short symbols, stray elements and headers out of sequence, R = 1; "
                "SHORT_COUNT over two close flushes", first_subframe=2)
    air = scene(case.source, [(7, 0.0), (20, -6.0)], -20.0)
    case.cfg(configure(7, 20))
    case.command("tables")

    def cut(last):
        return lambda elements: elements[:last]

    def hole(low, high):
        return lambda elements: [e for e in elements if not low <= e[1] < high]

    def late(first):
        return lambda elements: elements[first:]

    def strays(elements):
        tag = elements[0][0]
        out = list(elements[:40])
        out.append((tag, 200, 0x12345678))
        out += elements[40:80]
        out += [(0xC0 | (tag & 15), 80, 0x0BAD0BAD), (tag & 0xF0 | 14, 80, 0x7FFF8000),
                (tag, 255, 0x00010001)]
        out += elements[80:101]
        out.append(elements[100])
        out += elements[101:150]
        out += [elements[120], elements[149]]
        out += elements[150:]
        out.append((tag, 191, 0x55555555))
        return out

    case.symbols(air, 3)
    case.symbols(air, 14, {4: cut(150), 9: hole(60, 70)})
    case.symbols(air, 14, {0: strays, 7: hole(0, 1), 11: late(5), 13: cut(191)})
    case.begin(air)
    case.emit(96)
    case.command("gap 40")
    case.emit()
    case.symbols(air, 13, {2: cut(10), 4: strays})
    case.subframes(air, 2)
    case.command("wait_records ?")

    # The rx counters with ID reads between, so that each rx read follows
    # an access that the register file answers itself
    case.command("apb_read 0x050 ? 0xFFFF")
    case.command("apb_read 0x000 ? 0xFFFFFFFF")
    case.command("apb_read 0x054 ? 0xFFFF")
    case.command("apb_read 0x000 ? 0xFFFFFFFF")
    case.command("apb_read 0x058 ? 0xF")

    # Missing subframes with two neighbors and a residual offset
    three = scene(case.source, [(7, 0.0), (20, -6.0), (33, -9.0)], -20.0, 150.0)
    case.cfg(configure(7, 20, 33))
    case.subframes(three, 2)
    resync_events(case, three, RESYNC_EVENTS)
    case.to_subframe_start(three)
    case.subframes(three, 2)
    case.command("wait_records ?")
    case.command("apb_read 0x048 ? 0xFFFF")
    flush_pairs(case, three)
    case.end()
    return case


def flush_pairs(case, air):
    # A symbol 0 resumed at subcarrier 70 after a short dsp reset is short, and so is the
    # same symbol resumed at 72 after a second one, whenever that comes. A full symbol 13
    # ahead of each pair keeps the stream going without padding of its own.
    case.command("short_count ?")
    for delay in FLUSH_DELAYS:
        while case.time % model.SYMBOLS != 13:
            case.time += 1
        case.symbols(air, 1)
        case.command("dsp_pulse %d" % (3 + delay % 9))
        case.begin(air, lambda elements: elements[70:76])
        case.emit(2)
        if delay:
            case.command("gap %d" % delay)
        case.command("dsp_pulse %d" % (11 - delay % 9))
        case.emit()
        case.command("short_count ?")


def case_config():
    case = Case("config", 106, "Changes of R and of the neighbor set near subframe boundaries",
                first_subframe=6)
    air = scene(case.source, [(55, 0.0), (62, -5.0), (75, -8.0)], -19.0, 30.0)
    case.cfg(configure(55, 62, reps=0))
    case.command("tables")
    case.symbols(air, 3)

    # both neighbors, 10 elements before a boundary, at R = 1
    case.subframes(air, 1)
    case.until(air, 13, 182)
    case.cfg(configure(55, 62, 75, reps=0))
    case.to_subframe_start(air)

    # R = 4 without neighbor 2, exactly at a boundary
    case.subframes(air, 1)
    case.cfg(configure(55, 62, reps=3))
    case.subframes(air, 2)

    # R = 2 with neighbor 2 alone, 5 elements after a boundary
    case.subframes(air, 1)
    case.begin(air)
    case.emit(5)
    case.cfg(configure(55, n2=75, reps=1))
    case.emit()
    case.to_subframe_start(air)
    case.subframes(air, 1)

    # R = 1 with both neighbors, 300 elements before a boundary
    case.until(air, 12, 84)
    case.cfg(configure(55, 62, 75, reps=0))
    case.to_subframe_start(air)
    case.subframes(air, 3)
    case.command("wait_records ?")
    case.command("apb_read 0x058 ? 0xF")
    case.end()
    return case


def case_backpressure():
    case = Case("backpressure", 107, "ind_ready held low until the input stops, then released; "
                "coefficient read while windows queue; apb resets in a coefficient read's wait",
                first_subframe=9)
    air = scene(case.source, [(150, 0.0), (152, -6.0)], -20.0)
    case.cfg(configure(150, 152, reps=0))
    case.command("tables")
    case.symbols(air, 3)
    case.until(air, 12, 0)

    # The hold starts before the first record can issue. Two records then wait and the
    # combiner's hold-off stops the input about three and a half subframes later, so a
    # hold of four subframes stalls the stream inside the elements command.
    case.command("ind_ready 0 %d" % (4 * SUBFRAME_DSP_CYCLES))
    case.emit()
    case.subframes(air, 5)
    case.command("ind_ready 2")
    case.subframes(air, 1)
    case.command("ind_ready 1")

    # Reference symbols alone bring a window every 1,440 cycles, faster than the
    # interpolator estimates one, so the input is held back and a window always waits.
    case.cfg(configure(150, reps=0))
    case.subframes(air, 1)
    case.reference_symbols(air, 4 * STARVE_READ_AFTER)
    case.command("table_read 0 0 %d" % TABLE_READ_LIMIT)
    case.reference_symbols(air, 4 * (STARVE_SUBFRAMES - STARVE_READ_AFTER))
    wait_resets(case, air)
    case.end()
    return case


def wait_resets(case, air):
    # An apb reset applies the defaults, so the tries run on a cell that the defaults
    # monitor and only GEN changes at each take. One subframe of reference symbols
    # between tries completes one window, which the interpolator starts at once.
    default = scene(case.source, [(0, 0.0), (2, -6.0)], -20.0, seq_offset=0)

    # Drain, then the defaults applied over one more subframe of the first cell
    case.command("gap %d" % WAIT_DRAIN_CYCLES)
    case.cfg(Config())
    case.reference_symbols(air, 4)

    for number in range(WAIT_TRIES):
        address, write = WAIT_ACCESSES[number % len(WAIT_ACCESSES)]
        delay = WAIT_DELAY_FIRST_NS + number * WAIT_DELAY_STEP_NS
        length = WAIT_LENGTH_FIRST_NS + round(number * (WAIT_LENGTH_LAST_NS - WAIT_LENGTH_FIRST_NS)
                                              / (WAIT_TRIES - 1))
        while case.time % model.SYMBOLS:
            case.time += 1
        case.begin(default)
        case.emit(WAIT_ELEMENT)
        case.command("table_wait_reset %d %d %d 0x%03X %d %d"
                     % (WAIT_INDEX, delay, length, address, write, WAIT_LIMIT))
        case.emit()
        case.reference_symbols(default, 3)


def case_tables():
    case = Case("tables", 108, "Identity, reset values, PSLVERR and table load with other tables; "
                "apb resets in table writes", first_subframe=1)
    case.coef = coefficients.coefficient_table(delay_spread_us=1.0, snr_db=15.0)
    case.bler = coefficients.bler_table(((-7.0, 0.10), (-3.0, 0.02)))
    for address in (0x000, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x044, 0x04C, 0x050, 0x054,
                    0x058, 0x100):
        case.command("apb_read 0x%03X ? 0xFFFFFFFF" % address)
    for address, write in ((0x00C, 0), (0x00C, 1), (0x024, 0), (0x03C, 1), (0x05C, 0),
                           (0x0FC, 1), (0x108, 0), (0x200, 1), (0xFFC, 0)):
        case.command("apb_err 0x%03X %d 0x%08X" % (address, write, 0xA5A50000 | address))
    config = configure(404, 411, reps=1, loop_gain=30, eesm_scale=3000, eesm_beta=350,
                       qin=1000, qout=7000)
    case.cfg(config)
    for address in (0x010, 0x014, 0x018, 0x01C, 0x020):
        case.command("apb_read 0x%03X ? 0xFFFFFFFF" % address)
    case.command("tables")
    air = scene(case.source, [(404, 0.0), (411, -3.0)], -15.0)
    case.symbols(air, 3)
    case.subframes(air, 4)
    case.command("wait_records ?")
    case.command("apb_read 0x004 ? 0x1")
    for index, length in CUT_LENGTHS_NS:
        case.command("table_write_reset %d %d %d %d" % (index, CUT_FIRST_NS, CUT_LAST_NS, length))
    case.end()
    return case


def case_dr01():
    case = Case("dr01", 109, "Residual offset of 200 Hz at R = 1, then R = 4", first_subframe=3)
    air = scene(case.source, [(250, 0.0)], -12.0, 200.0)
    case.cfg(configure(250, reps=0))
    case.command("tables")
    case.symbols(air, 3)
    case.subframes(air, 3)
    case.until(air, 2, 50)
    case.cfg(configure(250, reps=3))
    case.to_subframe_start(air)
    case.subframes(air, 8)
    case.command("wait_records ?")
    case.command("apb_read 0x044 ? 0xFFFFFF")
    case.end()
    return case


def case_dr02_dr04():
    case = Case("dr02_dr04", 110, "Weak own cell with little noise, no neighbor, neighbor on own "
                "pilots, neighbors on own data, two neighbors of equal shift", first_subframe=5)
    source = case.source

    # Pilot correlations of a weak cell stay below 2^15, so the CORDIC runs
    # unshifted and the noise estimate keeps the magnitude's low bits.
    weak = scene(source, [(0, -27.0)], -36.0)
    airs = [
        scene(source, [(0, 0.0)], -16.0),
        scene(source, [(0, 0.0), (3, -3.0)], -16.0),
        scene(source, [(0, 0.0), (1, -3.0), (2, -6.0)], -16.0),
        scene(source, [(0, 0.0), (1, -3.0), (4, -5.0)], -16.0),
    ]
    configs = [configure(0), configure(0, 3), configure(0, 1, 2), configure(0, 1, 4)]
    case.cfg(configs[0])
    case.command("tables")
    case.symbols(weak, 3)
    case.subframes(weak, 5)
    for number in range(4):
        air = airs[number]
        case.subframes(air, 1)
        if number < 3:
            case.until(air, 3, 0)
            case.cfg(configs[number + 1])
            case.to_subframe_start(air)
        else:
            case.subframes(air, 1)
    case.end()
    return case


def case_mbist():
    case = Case("mbist", 111, "bist_start high from power-up; memory test ended by a dsp reset in "
                "its wait, tables kept; memory test started in mid-traffic, tables reloaded",
                first_subframe=7)
    air = scene(case.source, [(333, 0.0), (340, -5.0)], -19.0)
    case.command("bist_start 1")
    case.cfg(configure(333, 340, reps=1))
    case.command("tables")
    case.symbols(air, 3)
    case.subframes(air, 3)

    # Through the synchronizers of bist_start and of the reset, a dsp reset 17
    # cycles after bist_start reaches the MBIST at the end of its 16-cycle wait,
    # before any engine has driven a macro, so the tables are kept.
    case.until(air, 4, 100)
    case.command("bist_start 0")
    case.command("mbist_reset 17 30")
    case.emit()
    case.to_subframe_start(air)
    case.subframes(air, 2)
    case.until(air, 7, 120)
    case.command("mbist")
    case.command("tables")
    case.emit()
    case.to_subframe_start(air)
    case.subframes(air, 4)
    case.end()
    return case


def case_low_sinr():
    case = Case("low_sinr", 112, "Records go out of sync and come back", first_subframe=0)
    source = case.source
    own = Cell(412, source)
    neighbor = Cell(420, source)
    good = Air([(own, 0.0), (neighbor, -8.0)], -18.0)
    bad = Air([(own, -16.0), (neighbor, 4.0)], -6.0)
    case.cfg(configure(412, 420, reps=1))
    case.command("tables")
    case.symbols(good, 3)
    case.subframes(good, 2)
    case.subframes(bad, 5)
    case.subframes(good, 4)
    case.end()
    return case


CASE_NAMES = ("workload", "rst_rx", "rst_dsp", "rst_apb", "framing", "config",
              "backpressure", "tables", "dr01", "dr02_dr04", "mbist", "low_sinr")


def all_cases():
    return [
        case_workload(),
        reset_case("rst_rx", 102, "rx", 20, 101, 262, 8, new_reps=3),
        reset_case("rst_dsp", 103, "dsp", 30, 205, 84, 6, new_reps=2),
        reset_case("rst_apb", 104, "apb", 10, 318, 322, 0),
        case_framing(),
        case_config(),
        case_backpressure(),
        case_tables(),
        case_dr01(),
        case_dr02_dr04(),
        case_mbist(),
        case_low_sinr(),
    ]


# ------------------------------------------------------------------
# Scenario checks
# ------------------------------------------------------------------

def check_timing(case, chain):
    ingest = chain.ingest
    for index, _, symbol, _, _ in ingest.takes:
        if symbol == 0:
            raise model.ModelError("%s: apply taken at a symbol 0 (element %d)"
                                   % (case.name, index))
    for position, in_window in chain.apply_positions:
        if not in_window:
            continue
        close = [point for point in ingest.take_points
                 if position < point <= position + TAKE_GUARD]
        if close:
            raise model.ModelError("%s: apply at element %d is within %d elements of the take "
                                   "point at %d" % (case.name, position, TAKE_GUARD, close[0]))
    if chain.dsp.out_of_sequence != chain.resync_positions:
        raise model.ModelError("%s: headers out of sequence at elements %s, resync commands at %s"
                               % (case.name, chain.dsp.out_of_sequence, chain.resync_positions))
    if ingest.late_applies:
        raise model.ModelError("%s: apply still pending at a first window (element %d)"
                               % (case.name, ingest.late_applies[0]))


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def generated_line(prefix, case):
    return "%s generated by %s, case %s" % (prefix, GENERATOR, case.name)


def write_case(case, folder):
    chain = model.Chain(case.elements, case.coef, case.bler)
    commands = chain.run(case.commands)
    check_timing(case, chain)

    path = os.path.join(folder, case.name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "commands.txt"), "w") as out:
        out.write(generated_line("#", case) + "\n")
        out.write("# %s\n" % case.title)
        for line in commands:
            out.write(line + "\n")
    with open(os.path.join(path, "elements.hex"), "w") as out:
        out.write(generated_line("//", case) + "\n")
        for element in case.elements:
            out.write(model.format_element(*element) + "\n")
    with open(os.path.join(path, "records.hex"), "w") as out:
        out.write(generated_line("//", case) + "\n")
        for number, segment in enumerate(chain.segments):
            out.write("// segment %d\n" % number)
            for _, word in segment:
                out.write("%016x\n" % word)
    with open(os.path.join(path, "coef.hex"), "w") as out:
        out.write(generated_line("//", case) + "\n")
        for word in case.coef:
            out.write("%08x\n" % word)
    with open(os.path.join(path, "bler.hex"), "w") as out:
        out.write(generated_line("//", case) + "\n")
        for word in case.bler:
            out.write("%04x\n" % word)
    return chain


def summary(case, chain, folder):
    counts = []
    for segment in chain.segments:
        records = [model.decode_record(word) for _, word in segment]
        counts.append((len(records), sum(r["valid"] for r in records),
                       sum(r["in_sync"] for r in records), sum(r["out_of_sync"] for r in records)))
    size = sum(os.path.getsize(os.path.join(folder, case.name, name)) for name in FILES)
    return counts, size


README_FORMAT = """
## Files

The testbench runs from the repository root and reads the folder tests/cases/NAME/ for
`+test=NAME`. Each folder holds the files in the table below.

| File | Content |
|---|---|
| commands.txt | The scenario, one command a line. `#` starts a comment line. |
| elements.hex | One element a line, 48 bits: elem_symbol [47:40], elem_subcarrier [39:32] and elem_data [31:0], indexed from 0. |
| records.hex | Expected records, 64 bits a line. A line `// segment K` starts segment K. The sequence field [11:0] is written as zero, because the testbench checks it against its own count. |
| coef.hex | Coefficient table, 256 words of 32 bits. |
| bler.hex | BLER table, 256 words of 16 bits. |

## Commands

Numbers are decimal unless they start with 0x. The commands are given in the table below.

| Command | Action |
|---|---|
| `cfg OWN SEQ N1 N1EN N2 N2EN REPS GAIN SCALE BETA QIN QOUT` | Write CELL, NEIGHBOR, WINDOW, EESM and THRESH, then CTRL.APPLY = 1, without waiting for the take. REPS is R - 1. |
| `tables` | Load coef.hex into table 0 and bler.hex into table 1 through TBL_ADDR and TBL_DATA, then read both back and compare. |
| `tables_check` | Read both tables back and compare them with coef.hex and bler.hex, without loading them. After a reset the reads start once STATUS shows no domain in reset, since table accesses end with PSLVERR until then. |
| `elements FIRST COUNT` | Drive elements FIRST to FIRST + COUNT - 1 of elements.hex, each held until elem_ready takes it. |
| `gap CYCLES` | Hold elem_valid low for CYCLES rx_clk cycles. |
| `rx_period NS` | Run rx_clk at a period of NS ns, from 17 to 1023, from its next rising edge on. 0 returns it to 16.276 ns. |
| `reset DOMAIN CYCLES` | Assert the reset of DOMAIN (rx, dsp or apb) for CYCLES cycles of its clock in mid-traffic. An APB access and the next element are presented in the first cycle after it ends, and a new record segment starts. |
| `apply_reset WIDTH DELAY` | Present the first element of the next `elements` command, which must be the first of a symbol 11 and take an apply of other values than the defaults. rst_apb_n falls DELAY ns after the rx_clk edge that takes the element, for WIDTH ns, while the stream goes on, and the element is held back until an apb_clk edge then follows the fall by 1 to 3 ns. An ID read follows as for `reset`, and CTRL.APPLY must then read 1 sixteen times. The record segment goes on. |
| `reset_write WIDTH ADDR DATA` | Assert the apb reset for WIDTH ns from an apb_clk drive point in mid-traffic, and from the first drive point after the release write DATA to ADDR, one of CELL, NEIGHBOR, WINDOW, EESM and THRESH, without APPLY. The stream goes on, and so does the record segment. |
| `apply_write READS ADDR DATA` | Read CTRL back to back until APPLY reads 0, at most READS times, the first of which must read 1, then write CTRL.APPLY = 1 and DATA to ADDR (CELL to THRESH) in the next two accesses. |
| `ind_ready PATTERN [CYCLES]` | Drive ind_ready low (0), high (1) or at random (2). With CYCLES the pattern holds for CYCLES dsp_clk cycles in the background and ind_ready then returns high, so that a following `elements` command can stall and resume. |
| `mbist` | Pulse bist_start, check that elem_ready stays low until bist_done and that bist_fail is low, then start a new record segment. The tables must be loaded again. |
| `mbist_reset DELAY CYCLES` | Pulse bist_start as `mbist` does, and DELAY dsp_clk cycles after it rises assert the dsp reset for CYCLES dsp_clk cycles. The rest is as for `reset dsp`, and both tables must read back unchanged. |
| `apb_read ADDR EXP MASK` | Read ADDR and check that data & MASK equals EXP. |
| `apb_err ADDR WRITE DATA` | Read (WRITE = 0) or write ADDR and check that the access ends with PSLVERR. |
| `apb_write ADDR DATA` | Write DATA to ADDR and check that the access ends without PSLVERR. The model takes writes of CTRL and of the staged registers. |
| `wait_records N` | Wait until N records of the current segment have been received. |
| `segment` | Start a new record segment. |
| `resync` | Start a new record segment at a header out of sequence, which the next `elements` command makes ingest write. Up to three records at the end of the previous segment may be missing, since the dsp units drop the subframes that they have not finished. |
| `bist_start LEVEL` | Drive bist_start low (0) or high (1). As the first command, 1 holds it high from time zero, before the initial reset. A later rise starts a memory test, checked as for `mbist`, and bist_start stays high. After every dsp reset with bist_start high, STATUS must show no memory test. |
| `dsp_pulse CYCLES` | Assert the dsp reset for CYCLES dsp_clk cycles with no element presented, wait until the flush has reached the write side, and start a new record segment. The tables are not read back. |
| `short_count EXP` | Read SHORT_COUNT and check that it equals EXP. The failure gives its rise since the previous `short_count`. |
| `table_read TABLE INDEX LIMIT` | Write TBL_ADDR and read TBL_DATA in the background while the following commands drive elements. The word must equal the one of coef.hex (TABLE 0) or bler.hex (TABLE 1), and the read must end within LIMIT dsp_clk cycles of its setup phase. Later APB accesses wait for it. |
| `table_write_reset INDEX FIRST LAST LENGTH` | For each delay D from FIRST to LAST ns, write BLER word INDEX + D - FIRST with its own value and assert the apb reset D ns after the setup phase begins, for LENGTH ns. Coefficient word 0 is read after each, and both tables after the last. No `elements` command may follow. |
| `table_wait_reset INDEX DELAY LENGTH ADDR WRITE LIMIT` | Write TBL_ADDR = INDEX, start a TBL_DATA read of coefficient word INDEX, and DELAY ns after its setup phase begins assert the apb reset for LENGTH ns. The read must still wait then. In the first apb_clk cycle after the release, write TBL_ADDR = ADDR (unless ADDR is 0, its reset value) and then read TBL_DATA (WRITE = 0) or write it with bit 0 of the word inverted (WRITE = 1, BLER words only). The access must end within LIMIT dsp_clk cycles of its setup phase, without PSLVERR, with the word of coef.hex or bler.hex, and INDEX must step. A written word is read back and then restored. The stream pauses during the command. |
| `end` | Wait for every expected record, check them and print the figures. |

The flow commands (`gap`, `rx_period`, `ind_ready`, `wait_records`) change when elements
and records pass, never their content. A hold of ind_ready without CYCLES must end
before the next `wait_records` or `end`, which the model checks.
"""


def write_readme(cases, folder):
    with open(os.path.join(folder, "README.md"), "w") as out:
        out.write("# Top-level test cases\n\n")
        out.write("The folders below are generated by `python3 %s` from the reference model in "
                  "model/ and are committed with it. Run `python3 %s --check` to confirm that "
                  "they match the generator.\n\n" % (GENERATOR, GENERATOR))
        out.write("| Case | Content |\n|---|---|\n")
        for case in cases:
            out.write("| %s | %s |\n" % (case.name, case.title))
        out.write(README_FORMAT)


def generate(folder, verbose):
    cases = all_cases()
    for case in cases:
        chain = write_case(case, folder)
        if verbose:
            counts, size = summary(case, chain, folder)
            text = ", ".join("%d records (%d valid, %d in sync, %d out of sync)" % c
                             for c in counts)
            print("%-12s %6d elements  %8d bytes  %s" % (case.name, len(case.elements), size, text))
    write_readme(cases, folder)
    return cases


def compare(cases, reference, fresh):
    different = []
    names = [os.path.join(case.name, name) for case in cases for name in FILES] + ["README.md"]
    for name in names:
        committed = os.path.join(reference, name)
        if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(fresh, name),
                                                            shallow=False):
            different.append(name)
    return different


def main():
    parser = argparse.ArgumentParser(description="Generate the rlm test cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", default=CASES, help="output folder")
    arguments = parser.parse_args()
    if arguments.check:
        with tempfile.TemporaryDirectory() as fresh:
            cases = generate(fresh, False)
            different = compare(cases, arguments.out, fresh)
        for name in different:
            print("differs: %s" % name)
        print("%d files differ" % len(different))
        return 1 if different else 0
    generate(arguments.out, True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
