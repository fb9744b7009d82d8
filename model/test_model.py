#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py
# Self-checks of the rlm reference model
# ------------------------------------------------------------------

import math
import os
import random
import sys
import traceback
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coefficients
import gen_cases
import rlm_model as model


# Limits of the checks below
ANGLE_TOLERANCE = 12          # units of 2^-16 turn, for |z| of at least 2^12
MAGNITUDE_TOLERANCE = 0.002   # relative
LOG_TOLERANCE = 0.15          # log2 units, L(x) / 16 below log2(x)
EESM_BANDS = ((-10.0, -2.0, 0.5), (-2.0, 15.0, 0.5))   # dB from, dB to, tolerance in dB
SINR_TOLERANCE_DB = 1.5

# Review cases
DR12_POWER = 0.01             # neighbor reference and noise, own data at 1
DR13_DRIFT_DEGREES = 10.0     # per subframe
PHASE_TOLERANCE = 182         # units of 2^-16 turn, 1 degree

# Noise 30 dB below the pilots, in N_j units. A noise power s (pilots at 1) gives
# N_j = 2 s FS^2 / 2^10, with FS the generator's full scale.
NOISE_BOUND = 2 * 0.001 * gen_cases.FULL_SCALE ** 2 / 2 ** 10


# ------------------------------------------------------------------
# Gold sequence
# ------------------------------------------------------------------

def gold_reference(c_init, length):
    # 3GPP TS 36.211 section 7.2, term by term
    nc = 1600
    total = nc + length + 31
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init >> n) & 1
    for n in range(total - 31):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(length)]


def check_gold(generator, c_inits):
    for c_init in c_inits:
        assert generator(c_init, model.GOLD_LENGTH) == gold_reference(c_init, model.GOLD_LENGTH), \
            "Gold sequence differs for c_init %d" % c_init


def gold_inits():
    rng = random.Random(7)
    inits = [model.c_init_of(pci, subframe, symbol)
             for pci, subframe, symbol in ((0, 0, 0), (503, 9, 11), (17, 4, 7), (262, 3, 4))]
    return inits + [rng.randrange(1 << 31) for _ in range(8)]


def test_gold():
    check_gold(model.gold_sequence, gold_inits())


def test_gold_check_fails():
    def wrong(c_init, length):
        return model.gold_sequence(c_init ^ 1, length)
    try:
        check_gold(wrong, gold_inits()[:1])
    except AssertionError:
        return
    raise AssertionError("the Gold check passed a wrong sequence")


def test_pilots():
    for pci in range(12):
        for symbol in model.REF_SYMBOLS:
            for port in (0, 1):
                v = 0 if (port == 0) == (symbol in (0, 7)) else 3
                expected = [6 * i + (v + pci % 6) % 6 for i in range(model.PILOTS)]
                got = [model.pilot_subcarrier(pci, port, symbol, i) for i in range(model.PILOTS)]
                assert got == expected
    signs = model.pilot_signs(17, 4, 7, 91)
    bits = gold_reference(model.c_init_of(17, 4, 7), model.GOLD_LENGTH)
    for i, (a, b) in enumerate(signs):
        assert (a, b) == (1 - 2 * bits[2 * (91 + i)], 1 - 2 * bits[2 * (91 + i) + 1])


# ------------------------------------------------------------------
# Words
# ------------------------------------------------------------------

def test_words():
    config = model.Config(own_pci=503, seq_offset=219, n1_pci=300, n1_en=1, n2_pci=1,
                          n2_en=1, reps=255, loop_gain=127, eesm_scale=65535, eesm_beta=1,
                          qin=2, qout=65534)
    parsed = model.parse_config_words(model.config_words(config))
    assert parsed == replace(config, seq_offset=0)
    word = model.header_word(9, 3, 200, 1, 15)
    assert model.parse_header(word) == {"subframe": 9, "s": 3, "rep": 200, "start": 1, "gen": 15}
    assert word & 0xFF == 0xC0
    assert model.element_word(-2048, 2047, 2, 1, 31) == 0x8007FFBF
    assert model.descramble(32767, -32768, 1, 1) == (-1, -2048)
    assert model.descramble(-32768, -32768, 1, -1) == (0, -2048)


# ------------------------------------------------------------------
# NCO and CORDIC
# ------------------------------------------------------------------

def test_tables():
    assert model.ATAN_TABLE == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
    assert model.SIN_TABLE[0] == 0 and model.SIN_TABLE[256] == 2047
    for n in range(512):
        assert model.SIN_TABLE[n + 512] == -model.SIN_TABLE[n]
    assert model.sin_cos(0) == (0, 2047)
    assert model.rotate(1000, 0, 1 << 22) == (0, -1000)
    assert model.nco_advance(0, -1, 3, 137) == (1 << 24) - 6


def angle_error(angle, zi, zq):
    expected = math.atan2(zq, zi) / (2 * math.pi) * 65536
    return (angle - expected + 32768) % 65536 - 32768


def check_cordic(function, samples):
    worst = 0.0
    for zi, zq in samples:
        angle, magnitude = function(zi, zq)
        error = abs(angle_error(angle, zi, zq))
        worst = max(worst, error)
        assert error <= ANGLE_TOLERANCE, "angle of (%d, %d) off by %.1f" % (zi, zq, error)
        exact = math.hypot(zi, zq)
        assert abs(magnitude - exact) <= MAGNITUDE_TOLERANCE * exact + 2, \
            "magnitude of (%d, %d) is %d" % (zi, zq, magnitude)
    return worst


def cordic_samples():
    rng = random.Random(11)
    samples = []
    for bits in range(12, 37):
        for _ in range(200):
            radius = rng.uniform(2 ** bits, 2 ** (bits + 1))
            phase = rng.uniform(-math.pi, math.pi)
            samples.append((int(radius * math.cos(phase)), int(radius * math.sin(phase))))
    samples += [(1 << 20, 0), (-(1 << 20), 0), (0, 1 << 20), (0, -(1 << 20)),
                (-(1 << 20), -1), (-(1 << 20), 1)]
    return samples


def test_cordic():
    check_cordic(model.cordic, cordic_samples())


def test_cordic_check_fails():
    def wrong(zi, zq):
        angle, magnitude = model.cordic(zi, zq)
        return (angle + 40) % 65536, magnitude
    try:
        check_cordic(wrong, cordic_samples()[:10])
    except AssertionError:
        return
    raise AssertionError("the CORDIC check passed a wrong angle")


def test_loop():
    assert model.loop_update(0, 65535, 37) == -37
    assert model.loop_update((1 << 23) - 1, 1, 1) == -(1 << 23)


# ------------------------------------------------------------------
# L(x), EESM and tables
# ------------------------------------------------------------------

def test_log2q():
    rng = random.Random(3)
    values = list(range(1, 4096)) + [rng.randrange(1, 1 << 40) for _ in range(20000)]
    for x in values:
        difference = math.log2(x) - model.log2q(x) / 16
        assert -1e-12 <= difference <= LOG_TOLERANCE, "L(%d) = %d" % (x, model.log2q(x))
    for e in range(40):
        assert model.log2q(1 << e) == 16 * e


def eesm_float(indices, beta):
    sinr = np.array([2.0 ** (l / 16) for l in indices])
    return -beta * math.log(np.mean(np.exp(-sinr / beta)))


def test_eesm():
    beta = 1.5
    # The register defaults are the rounded values for beta = 1.5.
    scale = model.round_half_up(4096 * math.log2(math.e) / beta)
    beta_word = model.round_half_up(256 * beta * math.log(2))
    assert (scale, beta_word) == (3940, 266)
    rng = np.random.default_rng(5)
    checked = 0
    for mean_db in np.arange(-10.0, 18.0, 0.1):
        gains = np.abs(rng.standard_normal(128) + 1j * rng.standard_normal(128)) ** 2 / 2
        sinr_db = mean_db + 10 * np.log10(gains)
        indices = [model.clamp(int(round(db / coefficients.INDEX_DB)), -256, 255)
                   for db in sinr_db]
        effective_db = 10 * math.log10(eesm_float(indices, beta))
        l_eff = model.eesm(indices, scale, beta_word)
        error_db = l_eff * coefficients.INDEX_DB - effective_db
        for low, high, tolerance in EESM_BANDS:
            if low <= effective_db < high:
                assert abs(error_db) <= tolerance, \
                    "EESM at %.2f dB is %.2f dB off" % (effective_db, error_db)
                checked += 1
    assert checked > 200
    assert model.eesm([255] * 128, scale, beta_word) == 255
    assert model.eesm([-256] * 128, scale, beta_word) == -256


def test_coefficients():
    weights = coefficients.wiener_float()
    for cls in range(18):
        d = 33 - (cls - 2)
        cross = np.array([coefficients.frequency_correlation(d - 3 * t,
                                                             coefficients.DELAY_SPREAD_US)
                          for t in range(12)])
        pilots = np.array([[coefficients.frequency_correlation(3 * s - 3 * t,
                                                               coefficients.DELAY_SPREAD_US)
                            for t in range(12)] for s in range(12)])
        pilots += 10 ** (-coefficients.PILOT_SNR_DB / 10) * np.eye(12)
        direct = np.linalg.solve(pilots.T, cross)
        assert np.allclose(direct, np.conj(weights[cls][::-1]), atol=1e-9)
    table = coefficients.coefficient_table()
    assert len(table) == 256 and all(word == 0 for word in table[240:])
    bler = coefficients.bler_table()
    assert all(bler[i] >= bler[i + 1] for i in range(255))
    at = {db: bler[128 + round(db / coefficients.INDEX_DB)] / 65536 for db in (-8, -4)}
    assert abs(at[-8] - 0.10) < 0.01 and abs(at[-4] - 0.02) < 0.003


def test_interpolation():
    # a flat channel gives flat estimates at the pilot level
    coef = coefficients.coefficient_table(snr_db=40.0)
    for own in (0, 1, 2, 3, 4, 5):
        bank = {(port, s, i): (1000, -500) for port in (0, 1) for s in range(4)
                for i in range(32)}
        estimates = model.interpolate_window(bank, own, 1, coef)
        for port in (0, 1):
            for k in range(model.SUBCARRIERS):
                ei, eq = estimates[port][k]
                assert math.hypot(ei - 1000, eq + 500) <= 0.02 * math.hypot(1000, 500) + 2, \
                    (own, port, k, ei, eq)


# ------------------------------------------------------------------
# Chain
# ------------------------------------------------------------------

def test_chain():
    case = gen_cases.Case("check", 1, "offset of 100 Hz at R = 1")
    air = gen_cases.scene(case.source, [(123, 0.0)], -15.0, 100.0)
    case.cfg(gen_cases.configure(123))
    case.command("tables")
    case.symbols(air, 3)
    case.subframes(air, 6)
    case.end()
    chain = model.Chain(case.elements, case.coef, case.bler)
    chain.run(case.commands)
    records = [model.decode_record(word) for _, word in chain.segments[0]]
    assert len(records) == 6
    assert [record["subframe"] for record in records] == [1, 2, 3, 4, 5, 6]
    assert all(record["valid"] and record["in_sync"] and record["gen"] == 2 for record in records)
    assert [record["window"] for record in records] == [0, 1, 2, 3, 4, 5]
    expected = 100 * gen_cases.SYMBOL_SECONDS * (1 << 24)
    assert abs(chain.dsp.freq - expected) < 0.15 * expected, chain.dsp.freq
    assert chain.ingest.short_count == 0 and chain.ingest.stray_count == 0
    updates = [item for item in chain.dsp.trace if item[0] == "loop"]
    assert [(item[1], item[2]) for item in updates] == [(sf, s) for sf in range(1, 7) for s in (2, 3)]


def resync_case(marked):
    # Symbols 0 to 11, then the stream resumes two subframes on
    case = gen_cases.Case("resync", 2, "header out of sequence after symbol 11")
    air = gen_cases.scene(case.source, [(123, 0.0)], -15.0, 100.0)
    case.cfg(gen_cases.configure(123))
    case.command("tables")
    case.symbols(air, 3)
    case.subframes(air, 2)
    case.symbols(air, 12)
    case.time += 2 + model.SYMBOLS
    if marked:
        case.command("resync")
    case.begin(air)
    case.emit(10)
    case.command("apb_read 0x044 ? 0xFFFFFF")
    case.emit()
    case.subframes(air, 2)
    case.command("apb_read 0x048 ? 0xFFFF")
    case.end()
    return case


def test_resync():
    case = resync_case(True)
    chain = model.Chain(case.elements, case.coef, case.bler)
    commands = chain.run(case.commands)
    gen_cases.check_timing(case, chain)
    assert "apb_read 0x044 0x0 0xFFFFFF" in commands
    assert "apb_read 0x048 0x1 0xFFFF" in commands
    records = [[model.decode_record(word) for _, word in segment] for segment in chain.segments]
    assert [record["subframe"] for record in records[0]] == [1, 2, 3]
    assert [(record["subframe"], record["window"]) for record in records[1]] == [(5, 0), (6, 1)]


def test_resync_check_fails():
    case = resync_case(False)
    chain = model.Chain(case.elements, case.coef, case.bler)
    chain.run(case.commands)
    try:
        gen_cases.check_timing(case, chain)
    except model.ModelError:
        return
    raise AssertionError("a header out of sequence without a resync command was accepted")


def test_flush_pairs():
    # Each pair of flushes adds two short symbols, however close they come
    case = gen_cases.Case("flushes", 3, "two flushes in a resumed symbol 0")
    air = gen_cases.scene(case.source, [(123, 0.0)], -15.0)
    case.cfg(gen_cases.configure(123))
    case.symbols(air, 3)
    gen_cases.flush_pairs(case, air)
    case.end()
    chain = model.Chain(case.elements, case.coef, case.bler)
    commands = chain.run(case.commands)
    gen_cases.check_timing(case, chain)
    counts = [int(line.split()[1]) for line in commands if line.startswith("short_count")]
    assert counts == [2 * step for step in range(len(gen_cases.FLUSH_DELAYS) + 1)]


def test_bist_start_levels():
    # A level from power-up starts nothing, a later rise flushes and loses the tables
    elements = [(0x0B, subcarrier, 0) for subcarrier in range(192)]
    chain = model.Chain(elements, coefficients.coefficient_table(), coefficients.bler_table())
    chain.run(["bist_start 1", "tables", "elements 0 96", "bist_start 0", "bist_start 1",
               "elements 96 96", "end"])
    assert len(chain.segments) == 2 and chain.dsp.coef is None and chain.dsp.resync_count == 1
    for commands in (["bist_start 0"], ["bist_start 1", "mbist"], ["elements 0 1", "bist_start 1",
                                                                   "bist_start 1"]):
        try:
            model.Chain(elements, None, None).run(commands)
        except model.ModelError:
            continue
        raise AssertionError("bist_start sequence accepted: %s" % commands)


def test_table_write_reset_ends_stream():
    elements = [(0x0B, subcarrier, 0) for subcarrier in range(192)]
    chain = model.Chain(elements, coefficients.coefficient_table(), coefficients.bler_table())
    try:
        chain.run(["tables", "table_write_reset 1 27 49 50", "elements 0 10", "end"])
    except model.ModelError:
        return
    raise AssertionError("elements after table_write_reset accepted")


def test_table_wait_reset_refusals():
    # a write to the coefficient table, and a reset with an apply in flight
    elements = [(0x0B, subcarrier, 0) for subcarrier in range(192)]
    for commands in (["tables", "table_wait_reset 73 1000 50 0x00C 1 10062", "end"],
                     ["tables", "elements 0 10", "cfg 1 0 0 0 0 0 0 18 3940 266 1311 6554",
                      "table_wait_reset 73 1000 50 0x000 0 10062", "elements 10 10", "end"]):
        chain = model.Chain(elements, coefficients.coefficient_table(), coefficients.bler_table())
        try:
            chain.run(commands)
        except model.ModelError:
            continue
        raise AssertionError("table_wait_reset sequence accepted: %s" % commands)


def test_apply_reset_needs_take():
    # The element after apply_reset must take an apply of other values than the defaults
    case = gen_cases.Case("cut", 5, "apb reset after a take")
    air = gen_cases.scene(case.source, [(123, 0.0)], -15.0)
    case.cfg(gen_cases.configure(123))
    case.command("tables")
    case.symbols(air, 3)
    gen_cases.take_resets(case, air, gen_cases.configure(123, loop_gain=40), ((2, 1, 0),))
    case.end()
    chain = model.Chain(case.elements, case.coef, case.bler)
    commands = chain.run(case.commands)
    reads = [int(line.split()[2], 0) for line in commands if line.startswith("apb_read 0x058")]
    assert reads == [4] and [take[3] for take in chain.ingest.takes] == [1, 2, 3, 4]
    for defaults in (True, False):
        moved = gen_cases.Case("cut", 5, "apb reset after no take")
        air = gen_cases.scene(moved.source, [(123, 0.0)], -15.0)
        moved.cfg(gen_cases.configure(123))
        moved.command("tables")
        moved.symbols(air, 3)
        if defaults:
            moved.cfg(model.DEFAULT_CONFIG)
            moved.until(air, 11, 0)
        else:
            moved.until(air, 10, 0)
        moved.command("apply_reset 2 1")
        moved.end()
        try:
            model.Chain(moved.elements, moved.coef, moved.bler).run(moved.commands)
        except model.ModelError as error:
            assert "apply_reset" in str(error), str(error)
            continue
        raise AssertionError("apply_reset accepted without a take of other values")


def test_staged_writes():
    # The default apply after reset_write carries the defaults, the APPLY of apply_write the
    # staged values from before the write that follows it, and the next APPLY that write
    case = gen_cases.Case("staged", 6, "staged writes after an apb reset and after an apply")
    air = gen_cases.scene(case.source, [(123, 0.0)], -15.0)
    config = gen_cases.configure(123, loop_gain=40)
    case.cfg(config)
    case.command("tables")
    case.symbols(air, 3)
    case.subframes(air, 1)
    gen_cases.staged_resets(case, air, config, ((50, 0x010, 77), (75, 0x020, 0x00010002)))
    gen_cases.apply_wait(case, air, config, 88, 227)
    case.end()
    chain = model.Chain(case.elements, case.coef, case.bler)
    commands = chain.run(case.commands)
    gen_cases.check_timing(case, chain)
    default = model.DEFAULT_CONFIG
    moved = replace(config, own_pci=88, seq_offset=0)
    assert [take[4] for take in chain.ingest.takes] == [default, config, config, default, default,
                                                        config, config, moved]
    reads = [line for line in commands if line.startswith("apb_read 0x0")]
    assert reads[:3] == ["apb_read 0x010 0x4D 0xFFFFFFFF", "apb_read 0x020 0x10002 0xFFFFFFFF",
                         "apb_read 0x010 0x58 0xFFFFFFFF"], reads

    elements = [(0x0B, subcarrier, 0) for subcarrier in range(192)]
    for commands in (["apply_write 256 0x010 0x1", "elements 0 10", "end"],
                     ["elements 0 10", "reset_write 50 0x100 0x1", "elements 10 10", "end"],
                     ["elements 0 10", "apb_write 0x044 0x1", "end"]):
        try:
            model.Chain(elements, None, None).run(commands)
        except model.ModelError:
            continue
        raise AssertionError("staged write sequence accepted: %s" % commands)


def test_committed_cases():
    # the committed records must follow from the committed inputs
    for name in gen_cases.CASE_NAMES:
        folder = os.path.join(gen_cases.CASES, name)
        chain = model.run_case_folder(folder)
        expected = model.read_records(os.path.join(folder, "records.hex"))
        assert [[word for _, word in segment] for segment in chain.segments] == expected, name


# ------------------------------------------------------------------
# Review cases DR-12 and DR-13
# ------------------------------------------------------------------

class FlatCell:
    def __init__(self, pci, loaded=True):
        self.pci = pci
        self.loaded = loaded
        self.response = [np.ones(model.SUBCARRIERS, dtype=complex)] * 2


def run_case(case, dsp=None):
    chain = model.Chain(case.elements, case.coef, case.bler)
    if dsp is not None:
        chain.dsp = dsp
        chain.ingest.sink = dsp.push
    chain.run(case.commands)
    return chain


DR12_SUBFRAMES = 36
DR12_SETTLED = 32


def dr12_records(neighbors, terms):
    # Own data at power 1, unloaded neighbors at 0.01 on own data subcarriers, noise 0.01
    case = gen_cases.Case("dr12", 12, "neighbor reference on own data")
    cells = [(FlatCell(0), 0.0)] + [(FlatCell(pci, loaded=False), -20.0) for pci in neighbors]
    air = gen_cases.Air(cells, -20.0)
    case.cfg(gen_cases.configure(0, *neighbors))
    case.command("tables")
    case.symbols(air, 3)
    case.subframes(air, DR12_SUBFRAMES)
    case.end()
    saved = model.interference_terms
    model.interference_terms = terms
    try:
        chain = run_case(case)
    finally:
        model.interference_terms = saved
    records = [item[6]["indices"] for item in chain.dsp.trace if item[0] == "record"]
    # the long-term interference average settles over about 32 subframes
    return records[DR12_SETTLED:]


def check_dr12(records, neighbors):
    # Single readings spread by several dB with the per-PRB noise estimate, on subcarriers
    # without a neighbor too, so the check is on the mean of the affected subcarriers.
    expected_db = 10 * math.log10(1 / (DR12_POWER + len(neighbors) * DR12_POWER))
    own_data = [k for k in range(model.SUBCARRIERS) if k % 3 != 0]
    assert len(records) == DR12_SUBFRAMES - DR12_SETTLED
    readings = [l * coefficients.INDEX_DB for indices in records
                for k, l in zip(own_data, indices) if k % 3 == neighbors[0] % 3]
    mean_db = sum(readings) / len(readings)
    assert abs(mean_db - expected_db) <= SINR_TOLERANCE_DB, \
        "mean SINR %.1f dB on the affected subcarriers, not within %.1f dB of %.1f dB" \
        % (mean_db, SINR_TOLERANCE_DB, expected_db)


def power_terms(pilots):
    return [(yi * yi + yq * yq) >> 9 for yi, yq in pilots]


def test_dr12():
    for neighbors in ([1], [1, 4]):
        check_dr12(dr12_records(neighbors, model.interference_terms), neighbors)


def test_dr12_check_fails():
    try:
        check_dr12(dr12_records([1], power_terms), [1])
    except AssertionError:
        return
    raise AssertionError("the DR-12 check passed the power-averaging estimator")


class BankView(dict):
    def __init__(self, dsp):
        super().__init__()
        self.dsp = dsp

    def __setitem__(self, key, value):
        pass

    def __getitem__(self, key):
        return self.dsp.banks[self.dsp.bank_index][key]


class BankReference(model.Dsp):
    # wrong variant: symbols 7 and 11 compared with the accumulated bank
    def _unsync(self):
        super()._unsync()
        self.single = BankView(self)


def dr13_trace(dsp):
    # The loop is open (LOOP_GAIN = 0), so the NCO stays at zero and phi is the raw step.
    case = gen_cases.Case("dr13", 13, "drift at R = 8 without noise")
    air = gen_cases.Air([(FlatCell(250), 0.0)], -math.inf, DR13_DRIFT_DEGREES / 360 / 1e-3)
    case.cfg(gen_cases.configure(250, reps=7, loop_gain=0))
    case.command("tables")
    case.symbols(air, 3)
    case.subframes(air, 9)
    case.end()
    return run_case(case, dsp).dsp.trace


def check_dr13(trace):
    step = DR13_DRIFT_DEGREES / 2 / 360 * 65536
    updates = [item for item in trace if item[0] == "loop"]
    records = [item for item in trace if item[0] == "record"]
    assert len(updates) == 18 and len(records) == 9
    for _, subframe, s, phi, _ in updates:
        assert abs(phi - step) <= PHASE_TOLERANCE, \
            "phi %d in subframe %d symbol %d, not %.0f" % (phi, subframe, s, step)
    for _, subframe, rep, _, _, noise, _ in records:
        assert max(noise) <= NOISE_BOUND, \
            "N_j up to %d in subframe %d, repetition %d" % (max(noise), subframe, rep)


def test_dr13():
    check_dr13(dr13_trace(model.Dsp()))


def test_dr13_check_fails():
    try:
        check_dr13(dr13_trace(BankReference()))
    except AssertionError:
        return
    raise AssertionError("the DR-13 check passed the accumulated bank as reference")


# ------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("pass  %s" % name)
        except Exception:
            failed += 1
            print("FAIL  %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
