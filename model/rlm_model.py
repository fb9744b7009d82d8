# ------------------------------------------------------------------
# rlm_model.py
# Bit-exact reference model of the rlm block
# ------------------------------------------------------------------

import math
import os
from dataclasses import dataclass, replace


SUBCARRIERS = 192
SYMBOLS = 14
PILOTS = 32
PRBS = 16
REF_SYMBOLS = (0, 4, 7, 11)
REF_INDEX = {0: 0, 4: 1, 7: 2, 11: 3}

KIND_OWN = 0
KIND_NBR1 = 1
KIND_NBR2 = 2
KIND_HEADER = 3

APPLY_LATENCY = 96


# ------------------------------------------------------------------
# Integer arithmetic
# ------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def round_half_up(value):
    return math.floor(value + 0.5)


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    own_pci: int = 0
    seq_offset: int = 0
    n1_pci: int = 0
    n1_en: int = 0
    n2_pci: int = 0
    n2_en: int = 0
    reps: int = 0
    loop_gain: int = 18
    eesm_scale: int = 3940
    eesm_beta: int = 266
    qin: int = 1311
    qout: int = 6554

    @property
    def R(self):
        return self.reps + 1

    def cells(self):
        cells = [(KIND_OWN, self.own_pci)]
        if self.n1_en:
            cells.append((KIND_NBR1, self.n1_pci))
        if self.n2_en:
            cells.append((KIND_NBR2, self.n2_pci))
        return cells

    def registers(self):
        return {
            0x010: self.own_pci | self.seq_offset << 16,
            0x014: self.n1_pci | self.n1_en << 15 | self.n2_pci << 16 | self.n2_en << 31,
            0x018: self.reps | self.loop_gain << 16,
            0x01C: self.eesm_scale | self.eesm_beta << 16,
            0x020: self.qin | self.qout << 16,
        }

    def written(self, address, value):
        if address == 0x010:
            return replace(self, own_pci=value & 0x1FF, seq_offset=value >> 16 & 0xFF)
        if address == 0x014:
            return replace(self, n1_pci=value & 0x1FF, n1_en=value >> 15 & 1,
                           n2_pci=value >> 16 & 0x1FF, n2_en=value >> 31 & 1)
        if address == 0x018:
            return replace(self, reps=value & 0xFF, loop_gain=value >> 16 & 0x7F)
        if address == 0x01C:
            return replace(self, eesm_scale=value & 0xFFFF, eesm_beta=value >> 16 & 0xFFFF)
        if address == 0x020:
            return replace(self, qin=value & 0xFFFF, qout=value >> 16 & 0xFFFF)
        raise ModelError("write of 0x%03X is not modeled" % address)

    def command(self):
        fields = (self.own_pci, self.seq_offset, self.n1_pci, self.n1_en, self.n2_pci,
                  self.n2_en, self.reps, self.loop_gain, self.eesm_scale, self.eesm_beta,
                  self.qin, self.qout)
        return "cfg " + " ".join(str(field) for field in fields)


DEFAULT_CONFIG = Config()

ID_VALUE = 0x524C4D01


# ------------------------------------------------------------------
# Gold sequence and pilots (3GPP TS 36.211, sections 6.10.1 and 7.2)
# ------------------------------------------------------------------

GOLD_NC = 1600
GOLD_LENGTH = 2 * (219 + PILOTS)


def gold_sequence(c_init, length):
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    for _ in range(GOLD_NC):
        x1 = (x1 >> 1) | (((x1 ^ (x1 >> 3)) & 1) << 30)
        x2 = (x2 >> 1) | (((x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1) << 30)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | (((x1 ^ (x1 >> 3)) & 1) << 30)
        x2 = (x2 >> 1) | (((x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1) << 30)
    return bits


def c_init_of(pci, subframe, symbol):
    ns = 2 * subframe + (1 if symbol >= 7 else 0)
    l = symbol % 7
    value = (1 << 10) * (7 * (ns + 1) + l + 1) * (2 * pci + 1) + 2 * pci + 1
    return value % (1 << 31)


_sign_cache = {}


def pilot_signs(pci, subframe, symbol, seq_offset):
    key = (pci, subframe, symbol, seq_offset)
    signs = _sign_cache.get(key)
    if signs is None:
        bits = gold_sequence(c_init_of(pci, subframe, symbol), GOLD_LENGTH)
        signs = []
        for i in range(PILOTS):
            m = seq_offset + i
            signs.append((1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]))
        _sign_cache[key] = signs
    return signs


def pilot_offset(pci, port, symbol):
    v = 0 if (port == 0) == (symbol in (0, 7)) else 3
    return (v + pci % 6) % 6


def pilot_subcarrier(pci, port, symbol, i):
    return 6 * i + pilot_offset(pci, port, symbol)


# ------------------------------------------------------------------
# Descrambling and buffer words
# ------------------------------------------------------------------

def descramble(xi, xq, a, b):
    di = a * xi + b * xq
    dq = a * xq - b * xi
    return di >> 5, dq >> 5


def element_word(i, q, kind, port, pilot):
    return (i & 0xFFF) << 20 | (q & 0xFFF) << 8 | kind << 6 | port << 5 | pilot


def header_word(subframe, s, rep, start, gen):
    return subframe << 28 | s << 26 | rep << 18 | start << 17 | gen << 13 | KIND_HEADER << 6


def config_words(config):
    payloads = (
        config.own_pci << 8 | config.n1_pci << 17 | config.n1_en << 26 | config.n2_en << 27,
        config.n2_pci << 8 | config.reps << 17 | config.loop_gain << 25,
        config.eesm_scale << 8,
        config.eesm_beta << 8,
        config.qin << 8,
        config.qout << 8,
    )
    return [payload | KIND_HEADER << 6 | number for number, payload in enumerate(payloads, 1)]


def parse_config_words(words):
    w1, w2, w3, w4, w5, w6 = (word >> 8 for word in words)
    return Config(
        own_pci=w1 & 0x1FF, n1_pci=w1 >> 9 & 0x1FF, n1_en=w1 >> 18 & 1, n2_en=w1 >> 19 & 1,
        n2_pci=w2 & 0x1FF, reps=w2 >> 9 & 0xFF, loop_gain=w2 >> 17 & 0x7F,
        eesm_scale=w3 & 0xFFFF, eesm_beta=w4 & 0xFFFF, qin=w5 & 0xFFFF, qout=w6 & 0xFFFF)


def parse_header(word):
    return {
        "subframe": word >> 28 & 15,
        "s": word >> 26 & 3,
        "rep": word >> 18 & 0xFF,
        "start": word >> 17 & 1,
        "gen": word >> 13 & 15,
    }


# ------------------------------------------------------------------
# Ingest (rx_clk)
# ------------------------------------------------------------------

class Ingest:
    def __init__(self, applies, sink):
        self.applies = applies
        self.sink = sink
        self.takes = []
        self.take_points = []
        self.late_applies = []
        self.reset()

    def reset(self):
        self.gen = 0
        self.held = DEFAULT_CONFIG
        self.held_gen = 0
        self.pending = None
        self.short_count = 0
        self.stray_count = 0
        self.flush()

    def flush(self):
        self.tag = None
        self.next_sc = 0
        self.short = False
        self.stray_run = False
        self.window_open = False
        self.rep = 0
        self.writing = False

    def push(self, index, symbol_tag, subcarrier, data):
        self.index = index
        subframe = symbol_tag >> 4
        symbol = symbol_tag & 15
        tag = (subframe, symbol)
        stray = (subframe > 9 or symbol > 13 or subcarrier > 191
                 or (tag == self.tag and subcarrier < self.next_sc))
        if stray:
            if not self.stray_run:
                self.stray_count = (self.stray_count + 1) & 0xFFFF
            self.stray_run = True
            return
        self.stray_run = False

        if tag != self.tag:
            if self.tag is not None and self.next_sc < SUBCARRIERS:
                self._pad(SUBCARRIERS)
            self._start_symbol(subframe, symbol)
        if subcarrier > self.next_sc:
            self._pad(subcarrier)
        self._take(subcarrier, signed(data >> 16, 16), signed(data, 16))

    def _pad(self, end):
        if not self.short:
            self.short = True
            self.short_count = (self.short_count + 1) & 0xFFFF
        for subcarrier in range(self.next_sc, end):
            self._take(subcarrier, 0, 0)

    def _start_symbol(self, subframe, symbol):
        self.tag = (subframe, symbol)
        self.next_sc = 0
        self.short = False

        # take point
        last_rep = self.window_open and symbol == 11 and self.rep == self.held.R - 1
        if last_rep:
            self.take_points.append(self.index)
        if (last_rep or not self.window_open) and self.applies.ready(self.index):
            config = self.applies.take(self.index)
            self.gen = (self.gen + 1) & 15
            self.pending = (config, self.gen)
            self.takes.append((self.index, subframe, symbol, self.gen, config))

        # window count
        start = 0
        if symbol == 0:
            if not self.window_open:
                if self.applies.busy():
                    self.late_applies.append(self.index)
                self.window_open = True
                self.rep = 0
            else:
                self.rep = self.rep + 1 if self.rep + 1 < self.held.R else 0
            if self.rep == 0:
                start = 1
                if self.pending is not None:
                    self.held, self.held_gen = self.pending
                    self.pending = None

        # header and sequences
        self.writing = self.window_open and symbol in REF_SYMBOLS
        if not self.writing:
            return
        s = REF_INDEX[symbol]
        self.sink(header_word(subframe, s, self.rep, start, self.held_gen), self.index)
        if start:
            for word in config_words(self.held):
                self.sink(word, self.index)
        self.grid = []
        for kind, pci in self.held.cells():
            signs = pilot_signs(pci, subframe, symbol, self.held.seq_offset)
            for port in (0, 1):
                self.grid.append((kind, port, pilot_offset(pci, port, symbol), signs))

    def _take(self, subcarrier, xi, xq):
        self.next_sc = subcarrier + 1
        if not self.writing:
            return
        for kind, port, offset, signs in self.grid:
            if subcarrier % 6 == offset:
                i = subcarrier // 6
                a, b = signs[i]
                di, dq = descramble(xi, xq, a, b)
                self.sink(element_word(di, dq, kind, port, i), self.index)


# ------------------------------------------------------------------
# NCO and rotator
# ------------------------------------------------------------------

SIN_TABLE = [round_half_up(2047 * math.sin(2 * math.pi * n / 1024)) for n in range(1024)]


def sin_cos(theta):
    n = theta >> 14 & 0x3FF
    return SIN_TABLE[n], SIN_TABLE[(n + 256) & 0x3FF]


def nco_advance(theta, freq, time, time_prev):
    return (theta + freq * ((time - time_prev) % 140)) % (1 << 24)


def rotate(xi, xq, theta):
    sine, cosine = sin_cos(theta)
    return (xi * cosine + xq * sine) >> 11, (xq * cosine - xi * sine) >> 11


# ------------------------------------------------------------------
# Accumulation and single pilots
# ------------------------------------------------------------------

def accumulate(stored, element, rep):
    if rep == 0:
        return element
    return stored[0] + element[0], stored[1] + element[1]


def pilot_pair(element, reference):
    ei, eq = element
    ri, rq = reference
    correlation = (ei * ri + eq * rq, eq * ri - ei * rq)
    power = ei * ei + eq * eq + ri * ri + rq * rq
    return correlation, power


# ------------------------------------------------------------------
# CORDIC and loop filter
# ------------------------------------------------------------------

ATAN_TABLE = [round_half_up(math.atan(2.0 ** -t) * 65536 / (2 * math.pi)) for t in range(12)]
CORDIC_GAIN = 19898


def cordic(zi, zq):
    m = (~zi if zi < 0 else zi) | (~zq if zq < 0 else zq)
    shift = max(0, m.bit_length() - 15)
    x = zi >> shift
    y = zq >> shift
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for t in range(12):
        if y >= 0:
            x, y, angle = x + (y >> t), y - (x >> t), angle + ATAN_TABLE[t]
        else:
            x, y, angle = x - (y >> t), y + (x >> t), angle - ATAN_TABLE[t]
    return angle % 65536, ((x * CORDIC_GAIN) >> 15) << shift


def loop_update(freq, phi, gain):
    return signed(freq + signed(phi, 16) * gain, 24)


def prb_noise(power, correlation):
    _, magnitude = cordic(*correlation)
    return max(0, power - 2 * magnitude)


def prb_variance(noise_symbol_7, noise_symbol_11):
    return (noise_symbol_7 + noise_symbol_11) >> 4


# ------------------------------------------------------------------
# Interference estimator
# ------------------------------------------------------------------

def variance_update(word, z, s):
    return z if s == 0 else sat(word + z, 16)


def interference_terms(pilots):
    z = []
    for i in range(PILOTS - 1):
        yi, yq = pilots[i]
        ni, nq = pilots[i + 1]
        z.append((yi * ni + yq * nq + 256) >> 9)
    z.append(z[-1])
    return z


INTERF_GROUPS = 8


def interference_close(average, words, fresh):
    """Long-term interference of one neighbor per group of eight q, updated once a subframe."""
    result = []
    for g in range(INTERF_GROUPS):
        total = sum(words[8 * g:8 * g + 8])
        if fresh:
            result.append(sat(total << 4, 24))
        else:
            result.append(sat(average[g] + total - (average[g] >> 4), 24))
    return result


# ------------------------------------------------------------------
# Interpolator
# ------------------------------------------------------------------

def recip(R):
    return 65536 // (2 * R)


def port_parity(own_pci, port):
    a = own_pci % 3
    return 1 if pilot_offset(own_pci, port, 0) == a + 3 else 0


def merged_pilots(bank, port, own_pci, R):
    parity = port_parity(own_pci, port)
    factor = recip(R)
    pilots = []
    for g in range(64):
        i = g >> 1
        pair = (0, 2) if (g & 1) == parity else (1, 3)
        ai = bank[(port, pair[0], i)][0] + bank[(port, pair[1], i)][0]
        aq = bank[(port, pair[0], i)][1] + bank[(port, pair[1], i)][1]
        pilots.append(((ai * factor) >> 16, (aq * factor) >> 16))
    return pilots


def wiener_taps(k, a):
    g0 = clamp((k - a) // 3 - 5, 0, 52)
    d = k - (3 * g0 + a)
    if d <= 17:
        cls = d + 2
        return g0, cls, [(cls * 12 + t, False) for t in range(12)]
    cls = 35 - d
    return g0, cls, [(cls * 12 + 11 - t, True) for t in range(12)]


def wiener_estimate(pilots, coef, k, a):
    g0, _, taps = wiener_taps(k, a)
    hi = 0
    hq = 0
    for t, (address, mirrored) in enumerate(taps):
        wr = signed(coef[address] >> 16, 16)
        wi = signed(coef[address], 16)
        if mirrored:
            wi = -wi
        pr, pq = pilots[g0 + t]
        hi += wr * pr - wi * pq
        hq += wr * pq + wi * pr
    return sat(hi >> 14, 16), sat(hq >> 14, 16)


def interpolate_window(bank, own_pci, R, coef):
    a = own_pci % 3
    estimates = []
    for port in (0, 1):
        pilots = merged_pilots(bank, port, own_pci, R)
        estimates.append([wiener_estimate(pilots, coef, k, a) for k in range(SUBCARRIERS)])
    return estimates


# ------------------------------------------------------------------
# Mapper
# ------------------------------------------------------------------

POW2_TABLE = [round_half_up(32768 * 2.0 ** (f / 16)) for f in range(16)]
NPOW2_TABLE = [round_half_up(65536 * 2.0 ** (-f / 16)) for f in range(16)]


def log2q(x):
    e = x.bit_length() - 1
    return 16 * e + (((x << 4) >> e) & 15)


def sinr_index(signal, denominator):
    if signal == 0:
        return -256
    if denominator == 0:
        return 255
    return clamp(log2q(signal) - log2q(denominator), -256, 255)


def eesm_term(l, scale):
    i = l >> 4
    f = l & 15
    v = POW2_TABLE[f] * scale
    u = v << i if i >= 0 else v >> -i
    if u >= 1 << 32:
        return 0
    return NPOW2_TABLE[(u >> 23) & 15] >> (u >> 27)


def log2q8(x):
    e = x.bit_length() - 1
    return 256 * e + (((x << 8) >> e) & 255)


def eesm(indices, scale, beta):
    total = sum(eesm_term(l, scale) for l in indices)
    if total == 0:
        return 255
    g = (5888 - log2q8(total)) * beta
    if g == 0:
        return -256
    return clamp(log2q(g) - 256, -256, 255)


def bler_index(l_eff):
    return clamp(l_eff + 128, 0, 255)


def subcarrier_sinr(config, estimates, noise, ivar):
    a = config.own_pci % 3
    neighbors = [(0, config.n1_pci)] if config.n1_en else []
    if config.n2_en:
        neighbors.append((1, config.n2_pci))
    indices = []
    for k in range(SUBCARRIERS):
        if k % 3 == a:
            continue
        h0 = estimates[0][k]
        h1 = estimates[1][k]
        signal = h0[0] ** 2 + h0[1] ** 2 + h1[0] ** 2 + h1[1] ** 2
        interference = 0
        for n, pci in neighbors:
            if pci % 3 == k % 3:
                interference += max(0, ivar[n][k // 24])
        indices.append(sinr_index(signal, 2 * (noise[k // 12] + interference)))
    return indices


def estimated_window(window, rep, R):
    return window if rep == R - 1 else window - 1


def record_word(valid, in_sync, out_of_sync, subframe, window, bler, sinr, gen, sequence=0):
    return (valid << 63 | in_sync << 62 | out_of_sync << 61 | subframe << 56
            | (window & 0xFF) << 48 | (bler & 0xFFFF) << 32 | (sinr & 0xFFFF) << 16
            | gen << 12 | (sequence & 0xFFF))


def map_subframe(config, gen, subframe, window, estimates, noise, ivar, bler_table):
    if estimates is None:
        return record_word(0, 0, 0, subframe, 0, 0, 0, gen), None
    indices = subcarrier_sinr(config, estimates, noise, ivar)
    l_eff = eesm(indices, config.eesm_scale, config.eesm_beta)
    bler = bler_table[bler_index(l_eff)]
    word = record_word(1, int(bler <= config.qin), int(bler >= config.qout), subframe,
                       window, bler, l_eff, gen)
    return word, {"indices": indices, "l_eff": l_eff, "bler": bler}


def decode_record(word):
    return {
        "valid": word >> 63 & 1,
        "in_sync": word >> 62 & 1,
        "out_of_sync": word >> 61 & 1,
        "subframe": word >> 56 & 15,
        "window": word >> 48 & 0xFF,
        "bler": word >> 32 & 0xFFFF,
        "sinr": signed(word >> 16, 16),
        "gen": word >> 12 & 15,
        "sequence": word & 0xFFF,
    }


# ------------------------------------------------------------------
# Dsp units (combiner, interference estimator, interpolator, mapper)
# ------------------------------------------------------------------

class Dsp:
    def __init__(self):
        self.coef = None
        self.bler = None
        self.records = []
        self.record_count = 0
        self.resync_count = 0
        self.freq = 0
        self.trace = []
        self.out_of_sequence = []
        self._unsync()

    def reset(self):
        self.record_count = 0
        self.resync_count = 0
        self._unsync()

    def flush(self):
        self.resync_count = (self.resync_count + 1) & 0xFFFF
        self._unsync()

    def _unsync(self):
        self.synced = False
        self.expect = "header"
        self.theta = 0
        self.freq = 0
        self.time_prev = None
        self.window = -1
        self.bank_index = 1
        self.banks = [{}, {}]
        self.single = {}
        self.estimated = {}
        self.previous = None
        self.noise_parts = {}
        self.interf_average = [[0] * INTERF_GROUPS, [0] * INTERF_GROUPS]
        self.interf_cells = [None, None]

    # word parsing
    def push(self, word, index):
        self.index = index
        if self.expect == "config":
            self.config_buffer.append(word)
            if len(self.config_buffer) == 6:
                self.config = parse_config_words(self.config_buffer)
                self.expect = "elements"
            return
        if self.expect == "elements":
            self.element_buffer.append(word)
            if len(self.element_buffer) == self.symbol_words:
                self._symbol()
                self.expect = "header"
            return
        if (word >> 6 & 3) != KIND_HEADER or (word & 63) != 0:
            if self.synced:
                raise ModelError("element word where a header was expected")
            return
        self._header(parse_header(word))

    def _header(self, header):
        if self.synced and not self._in_sequence(header):
            self.resync_count = (self.resync_count + 1) & 0xFFFF
            self.out_of_sequence.append(self.index)
            self._unsync()
        if not self.synced:
            if not header["start"]:
                return
            self.synced = True

        time = 14 * header["subframe"] + REF_SYMBOLS[header["s"]]
        if self.time_prev is not None:
            self.theta = nco_advance(self.theta, self.freq, time, self.time_prev)
        self.time_prev = time
        self.previous = header
        self.header = header
        if header["start"]:
            self.window += 1
            self.bank_index ^= 1
            self.banks[self.bank_index] = {}
            self.window_gen = header["gen"]
            self.config_buffer = []
            self.expect = "config"
        else:
            self.expect = "elements"
        self.element_buffer = []

    def _in_sequence(self, header):
        previous = self.previous
        if previous["s"] < 3:
            expected = (previous["subframe"], previous["s"] + 1, previous["rep"], 0)
        else:
            rep = previous["rep"] + 1 if previous["rep"] + 1 < self.config.R else 0
            expected = ((previous["subframe"] + 1) % 10, 0, rep, int(rep == 0))
        return expected == (header["subframe"], header["s"], header["rep"], header["start"])

    @property
    def symbol_words(self):
        return 64 * len(self.config.cells())

    # symbol processing
    def _symbol(self):
        header = self.header
        s = header["s"]
        rep = header["rep"]
        bank = self.banks[self.bank_index]
        correlation = [0, 0]
        prb_correlation = [[0, 0] for _ in range(PRBS)]
        prb_power = [0] * PRBS
        neighbor_pilots = {}
        own_words = 0
        for word in self.element_buffer:
            kind = word >> 6 & 3
            port = word >> 5 & 1
            i = word & 31
            xi = signed(word >> 20, 12)
            xq = signed(word >> 8, 12)
            if kind == KIND_HEADER:
                raise ModelError("header inside a symbol")
            if kind != KIND_OWN:
                neighbor_pilots.setdefault((kind, port), [None] * PILOTS)[i] = (xi, xq)
                continue
            own_words += 1
            element = rotate(xi, xq, self.theta)
            bank[(port, s, i)] = accumulate(bank.get((port, s, i)), element, rep)
            if s < 2:
                self.single[(port, s, i)] = element
                continue
            (ci, cq), power = pilot_pair(element, self.single[(port, s - 2, i)])
            correlation[0] += ci
            correlation[1] += cq
            j = i // 2
            prb_correlation[j][0] += ci
            prb_correlation[j][1] += cq
            prb_power[j] += power
        if own_words != 64:
            raise ModelError("own word count %d" % own_words)

        # phase detector, loop filter and noise
        if s >= 2:
            phi, _ = cordic(*correlation)
            self.freq = loop_update(self.freq, phi, self.config.loop_gain)
            self.trace.append(("loop", header["subframe"], s, signed(phi, 16), self.freq))
            self.noise_parts[s] = [prb_noise(prb_power[j], prb_correlation[j])
                                   for j in range(PRBS)]

        # interference variance
        if s == 0:
            self.ivar = [[0] * 64, [0] * 64]
        for (kind, port), pilots in neighbor_pilots.items():
            pci = self.config.n1_pci if kind == KIND_NBR1 else self.config.n2_pci
            offset = pilot_offset(pci, port, REF_SYMBOLS[s])
            for i, z in enumerate(interference_terms(pilots)):
                q = (6 * i + offset) // 3
                row = self.ivar[kind - 1]
                row[q] = variance_update(row[q], z, s)

        if s == 3:
            self._interference_close()
            self._subframe_done()

    def _interference_close(self):
        config = self.config
        cells = [(config.n1_en, config.n1_pci), (config.n2_en, config.n2_pci)]
        for n in range(2):
            enabled, pci = cells[n]
            if not enabled:
                self.interf_average[n] = [0] * INTERF_GROUPS
                self.interf_cells[n] = None
                continue
            fresh = self.interf_cells[n] != pci
            self.interf_average[n] = interference_close(self.interf_average[n], self.ivar[n],
                                                        fresh)
            self.interf_cells[n] = pci

    def _subframe_done(self):
        header = self.header
        config = self.config
        noise = [prb_variance(self.noise_parts[2][j], self.noise_parts[3][j]) for j in range(PRBS)]
        if header["rep"] == config.R - 1:
            if self.coef is None:
                raise ModelError("coefficient table used before it was loaded")
            self.estimated[self.window] = (
                self.window_gen,
                interpolate_window(self.banks[self.bank_index], config.own_pci, config.R,
                                   self.coef))
            self.estimated.pop(self.window - 2, None)
        used = estimated_window(self.window, header["rep"], config.R)
        estimates = None
        if used >= 0 and self.estimated[used][0] == self.window_gen:
            estimates = self.estimated[used][1]
        if estimates is not None and self.bler is None:
            raise ModelError("BLER table used before it was loaded")
        word, detail = map_subframe(config, self.window_gen, header["subframe"], used,
                                    estimates, noise, self.interf_average, self.bler)
        self.records.append((self.index, word))
        self.record_count = (self.record_count + 1) & 0xFFFF
        self.trace.append(("record", header["subframe"], header["rep"], self.window, used,
                           noise, detail))


class ModelError(Exception):
    pass


# ------------------------------------------------------------------
# Register file applies
# ------------------------------------------------------------------

class Applies:
    def __init__(self):
        self.staged = DEFAULT_CONFIG
        self.applied = DEFAULT_CONFIG
        self.in_flight = None
        self.queued = False

    def reset(self, position):
        if self.in_flight is not None:
            raise ModelError("apb reset with an apply in flight")
        self.staged = DEFAULT_CONFIG
        self.applied = DEFAULT_CONFIG
        self.in_flight = (DEFAULT_CONFIG, position)

    def rx_reset_done(self, position):
        if self.in_flight is not None:
            raise ModelError("rx reset with an apply in flight")
        self.in_flight = (self.applied, position)

    def write_apply(self, position):
        if self.in_flight is None:
            self.applied = self.staged
            self.in_flight = (self.applied, position)
        else:
            self.queued = True

    def ready(self, index):
        return self.in_flight is not None and index >= self.in_flight[1]

    def take(self, index):
        config = self.in_flight[0]
        self.in_flight = None
        if self.queued:
            self.queued = False
            self.applied = self.staged
            self.in_flight = (self.applied, index + APPLY_LATENCY)
        return config

    def busy(self):
        return self.in_flight is not None


# ------------------------------------------------------------------
# Chain simulator
# ------------------------------------------------------------------

def format_element(symbol_tag, subcarrier, data):
    return "%02x%02x%08x" % (symbol_tag, subcarrier, data & 0xFFFFFFFF)


class Chain:
    def __init__(self, elements, coef, bler):
        self.elements = elements
        self.coef_file = coef
        self.bler_file = bler
        self.applies = Applies()
        # The apb domain leaves the initial reset after the first element has been taken.
        self.applies.in_flight = (DEFAULT_CONFIG, 1)
        self.dsp = Dsp()
        self.ingest = Ingest(self.applies, self.dsp.push)
        self.segments = [[]]
        self.stream_started = False
        self.apply_positions = []
        self.resync_positions = []
        self.tables_loaded = False
        self.ready_held = False
        self.bist_level = 0
        self.commands_done = 0
        self.apb_cut = False
        self.cut_at = None

    def _positions(self, commands):
        positions = [None] * len(commands)
        upcoming = len(self.elements)
        for number in range(len(commands) - 1, -1, -1):
            fields = commands[number].split()
            if fields and fields[0] == "elements":
                upcoming = int(fields[1])
            positions[number] = upcoming
        return positions

    def run(self, commands):
        positions = self._positions(commands)
        filled = []
        for number, line in enumerate(commands):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                filled.append(line)
                continue
            position = positions[number]
            filled.append(self._command(fields, position, line))
            self.commands_done += 1
        self._collect()
        return filled

    def _collect(self):
        for index, word in self.dsp.records:
            self.segments[-1].append((index, word))
        self.dsp.records = []

    def _new_segment(self):
        self._collect()
        self.segments.append([])

    def _command(self, fields, position, line):
        name = fields[0]
        if name == "cfg":
            values = [int(field, 0) for field in fields[1:]]
            self.applies.staged = Config(*values)
            self._write_apply(position)
        elif name == "apb_write":
            if len(fields) != 3:
                raise ModelError("bad command: " + line)
            address, value = int(fields[1], 0), int(fields[2], 0)
            if address != 0x004:
                self.applies.staged = self.applies.staged.written(address, value)
            elif value & 1:
                self._write_apply(position)
        elif name == "reset_write":
            # The default apply carries the defaults, whatever the write after the reset
            if len(fields) != 4:
                raise ModelError("bad command: " + line)
            self.apply_positions.append((position, self.ingest.window_open))
            self.applies.reset(position + APPLY_LATENCY)
            self.applies.staged = self.applies.staged.written(int(fields[2], 0), int(fields[3], 0))
        elif name == "apply_write":
            # APPLY once no apply is in flight, so it carries the staged values from before
            # the write that follows it
            if len(fields) != 4 or self.applies.busy():
                raise ModelError("apply_write with an apply in flight: " + line)
            self._write_apply(position)
            self.applies.staged = self.applies.staged.written(int(fields[2], 0), int(fields[3], 0))
        elif name == "tables":
            self.tables_loaded = True
            self.dsp.coef = self.coef_file
            self.dsp.bler = self.bler_file
        elif name == "tables_check":
            if self.dsp.coef is None:
                raise ModelError("tables_check without loaded tables")
        elif name == "ind_ready":
            # The pattern changes only when records are taken, never their content.
            if len(fields) not in (2, 3) or fields[1] not in ("0", "1", "2"):
                raise ModelError("bad command: " + line)
            if len(fields) == 3 and int(fields[2]) <= 0:
                raise ModelError("bad hold length: " + line)
            self.ready_held = fields[1] == "0" and len(fields) == 2
        elif name == "elements":
            if self.apb_cut:
                raise ModelError("elements after table_write_reset, whose default applies are "
                                 "not modeled")
            first, count = int(fields[1]), int(fields[2])
            self.stream_started = True
            for index in range(first, first + count):
                self.ingest.push(index, *self.elements[index])
                if index == self.cut_at:
                    self._cut(index)
            self._collect()
        elif name == "reset":
            domain = fields[1]
            if domain == "rx":
                self.ingest.reset()
                self.dsp.flush()
                self.applies.rx_reset_done(position + APPLY_LATENCY)
            elif domain == "dsp":
                self.ingest.flush()
                self.dsp.reset()
            elif domain == "apb":
                self.apply_positions.append((position, self.ingest.window_open))
                self.applies.reset(position + APPLY_LATENCY)
            else:
                raise ModelError("unknown domain " + domain)
            self._new_segment()
        elif name == "mbist":
            if self.bist_level:
                raise ModelError("mbist with bist_start high: " + line)
            self.ingest.flush()
            self.dsp.flush()
            self.dsp.coef = None
            self.dsp.bler = None
            self._new_segment()
        elif name == "mbist_reset":
            # The dsp reset ends the memory test before its engines start, so the
            # tables are kept.
            if len(fields) != 3 or self.bist_level:
                raise ModelError("bad command: " + line)
            self.ingest.flush()
            self.dsp.reset()
            self._new_segment()
        elif name == "bist_start":
            # Only a rising edge starts a test. A first command holds the port high from
            # power-up, which is no edge.
            level = int(fields[1])
            if level == self.bist_level:
                raise ModelError("bist_start already at %d: %s" % (level, line))
            self.bist_level = level
            if level and self.commands_done > 0:
                self.ingest.flush()
                self.dsp.flush()
                self.dsp.coef = None
                self.dsp.bler = None
                self._new_segment()
        elif name == "dsp_pulse":
            self.ingest.flush()
            self.dsp.reset()
            self._new_segment()
        elif name == "short_count":
            if fields[1] == "?":
                line = "short_count %d" % self.ingest.short_count
        elif name == "table_wait_reset":
            # The stream pauses in the command, so the apb reset's default apply is
            # written ahead of the next element. No record is lost.
            if self.dsp.coef is None:
                raise ModelError("%s without loaded tables" % name)
            if len(fields) != 7 or (int(fields[5]) and not int(fields[4], 0) & 0x100):
                raise ModelError("bad command: " + line)
            self.apply_positions.append((position, self.ingest.window_open))
            self.applies.reset(position + APPLY_LATENCY)
        elif name in ("table_read", "table_write_reset"):
            if self.dsp.coef is None:
                raise ModelError("%s without loaded tables" % name)
            if name == "table_write_reset":
                # Each apb reset applies the defaults, which ingest takes at a take point
                # that no element reaches after this command.
                self.apb_cut = True
                self.applies.staged = DEFAULT_CONFIG
                self.applies.applied = DEFAULT_CONFIG
                self.applies.in_flight = (DEFAULT_CONFIG, position)
                self.applies.queued = False
        elif name == "apply_reset":
            # The apb reset comes once ingest has taken an apply at the first element of the
            # next elements command. The dsp units run on, and the records stay in one segment.
            if len(fields) != 3 or self.cut_at is not None:
                raise ModelError("bad command: " + line)
            self.cut_at = position
        elif name == "segment":
            self._new_segment()
        elif name == "resync":
            self.resync_positions.append(position)
            self._new_segment()
        elif name == "apb_read":
            address = int(fields[1], 0)
            if fields[2] == "?":
                value = self.read_register(address)
                mask = int(fields[3], 0)
                line = "apb_read 0x%03X 0x%X 0x%X" % (address, value & mask, mask)
        elif name == "wait_records":
            if self.ready_held:
                raise ModelError("wait_records while ind_ready is held low")
            self._collect()
            if fields[1] == "?":
                line = "wait_records %d" % len(self.segments[-1])
        elif name == "end":
            if self.ready_held:
                raise ModelError("end while ind_ready is held low")
            if self.cut_at is not None:
                raise ModelError("apply_reset without elements after it")
        elif name == "rx_period":
            # The period changes when elements pass, never their content
            if len(fields) != 2 or int(fields[1], 0) < 0:
                raise ModelError("bad command: " + line)
        elif name in ("gap", "apb_err"):
            pass
        else:
            raise ModelError("unknown command " + name)
        return line

    def _write_apply(self, position):
        if not self.stream_started:
            self.applies.write_apply(position)
        else:
            self.apply_positions.append((position, self.ingest.window_open))
            self.applies.write_apply(position + APPLY_LATENCY)

    def _cut(self, index):
        # Only an apply of other values than the defaults shows whether it was taken
        taken = self.ingest.takes[-1] if self.ingest.takes else None
        if taken is None or taken[0] != index or taken[4] == DEFAULT_CONFIG:
            raise ModelError("apply_reset: no take of other values than the defaults at "
                             "element %d" % index)
        self.cut_at = None
        self.apply_positions.append((index + 1, self.ingest.window_open))
        self.applies.reset(index + 1 + APPLY_LATENCY)

    def read_register(self, address):
        staged = self.applies.staged.registers()
        if address in staged:
            return staged[address]
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return int(self.applies.busy())
        if address == 0x044:
            return self.dsp.freq & 0xFFFFFF
        if address == 0x048:
            return self.dsp.resync_count
        if address == 0x04C:
            return self.dsp.record_count
        if address == 0x050:
            return self.ingest.short_count
        if address == 0x054:
            return self.ingest.stray_count
        if address == 0x058:
            return self.ingest.gen
        if address == 0x100 and not self.tables_loaded:
            return 0
        raise ModelError("register 0x%03X is not modeled" % address)


def run_scenario(commands, elements, coef, bler):
    chain = Chain(elements, coef, bler)
    filled = chain.run(commands)
    return chain, filled


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def read_records(path):
    segments = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("// segment"):
                segments.append([])
            elif line.strip() and not line.startswith("//"):
                segments[-1].append(int(line, 16))
    return segments


def run_case_folder(folder):
    with open(os.path.join(folder, "commands.txt")) as lines:
        commands = [line.rstrip("\n") for line in lines]
    elements = [(value >> 40 & 0xFF, value >> 32 & 0xFF, value & 0xFFFFFFFF)
                for value in read_hex(os.path.join(folder, "elements.hex"))]
    chain = Chain(elements, read_hex(os.path.join(folder, "coef.hex")),
                  read_hex(os.path.join(folder, "bler.hex")))
    chain.run(commands)
    return chain
