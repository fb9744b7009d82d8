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


def test_committed_cases():
    # the committed records must follow from the committed inputs
    for name in gen_cases.CASE_NAMES:
        folder = os.path.join(gen_cases.CASES, name)
        chain = model.run_case_folder(folder)
        expected = model.read_records(os.path.join(folder, "records.hex"))
        assert [[word for _, word in segment] for segment in chain.segments] == expected, name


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
