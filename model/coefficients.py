# ------------------------------------------------------------------
# coefficients.py
# Wiener coefficient and BLER tables of the rlm block
# ------------------------------------------------------------------

import math

import numpy as np


SPACING_HZ = 15e3
CLASSES = 20
TAPS = 12
TABLE_WORDS = 256
Q14 = 1 << 14

# Default design point of the Wiener table. The channel is a uniform power delay profile
# from 0 to 2.5 us, which covers the extended pedestrian and vehicular models of
# 3GPP TS 36.104 annex B.2, and the merged pilot carries 10 dB SNR.
DELAY_SPREAD_US = 2.5
PILOT_SNR_DB = 10.0

# Default BLER curve. A logistic in dB through 10 % at -8 dB and 2 % at -4 dB. The two
# rates are the out-of-sync and in-sync block error rates of the hypothetical control
# channel in 3GPP TS 36.133 section 7.6, and the two SINR values are the design point of
# this table. Slope and midpoint follow from the two points (2.36 dB and -13.19 dB).
BLER_POINTS_DB = ((-8.0, 0.10), (-4.0, 0.02))
INDEX_DB = 10 * math.log10(2) / 16


# ------------------------------------------------------------------
# Wiener coefficients
# ------------------------------------------------------------------

def frequency_correlation(offset, delay_spread_us):
    x = 2 * math.pi * offset * SPACING_HZ * delay_spread_us * 1e-6
    if offset == 0:
        return 1.0 + 0j
    return (1 - complex(math.cos(x), -math.sin(x))) / (1j * x)


def wiener_float(delay_spread_us=DELAY_SPREAD_US, snr_db=PILOT_SNR_DB):
    noise = 10 ** (-snr_db / 10)
    pilots = np.array([[frequency_correlation(3 * s - 3 * t, delay_spread_us)
                        for t in range(TAPS)] for s in range(TAPS)])
    pilots = pilots + noise * np.eye(TAPS)
    weights = np.zeros((CLASSES, TAPS), dtype=complex)
    for cls in range(CLASSES):
        d = cls - 2
        cross = np.array([frequency_correlation(d - 3 * t, delay_spread_us)
                          for t in range(TAPS)])
        weights[cls] = np.linalg.solve(pilots.T, cross)
    return weights


def quantize(value):
    return max(-32768, min(32767, math.floor(value * Q14 + 0.5)))


def coefficient_table(delay_spread_us=DELAY_SPREAD_US, snr_db=PILOT_SNR_DB):
    weights = wiener_float(delay_spread_us, snr_db)
    table = [0] * TABLE_WORDS
    for cls in range(CLASSES):
        for t in range(TAPS):
            real = quantize(weights[cls, t].real)
            imag = quantize(weights[cls, t].imag)
            table[cls * TAPS + t] = (real & 0xFFFF) << 16 | (imag & 0xFFFF)
    return table


# ------------------------------------------------------------------
# BLER table
# ------------------------------------------------------------------

def bler_curve(points=BLER_POINTS_DB):
    (db_high, bler_high), (db_low, bler_low) = points
    logit_high = math.log(1 / bler_high - 1)
    logit_low = math.log(1 / bler_low - 1)
    slope = (db_low - db_high) / (logit_low - logit_high)
    midpoint = db_high - slope * logit_high
    return slope, midpoint


def bler_table(points=BLER_POINTS_DB):
    slope, midpoint = bler_curve(points)
    table = []
    for index in range(TABLE_WORDS):
        db = (index - 128) * INDEX_DB
        bler = 1 / (1 + math.exp((db - midpoint) / slope))
        table.append(min(65535, math.floor(65536 * bler + 0.5)))
    return table
