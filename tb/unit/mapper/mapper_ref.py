# ------------------------------------------------------------------
# mapper_ref.py
# Expected mapper trace and record from the reference model
# ------------------------------------------------------------------

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rlm_model import (bler_index, eesm, eesm_term, record_word,  # noqa: E402
                       signed, sinr_index)


def subframe_record(desc, est, noise, average, bler_table, sequence):
    """Record, per-subcarrier trace, W and l_eff of one subframe.

    desc: dict with subframe, window (e), valid, own_pci, n1_pci, n1_en,
    n2_pci, n2_en, scale, beta, qin, qout, gen.
    est[port][k] = (I, Q) of window e; noise[j] of the subframe's half;
    average[n][g] the long-term averages G of the subframe's half.
    """
    trace = {"S": [], "D": [], "l": [], "w": []}
    if not desc["valid"]:
        return record_word(0, 0, 0, desc["subframe"], 0, 0, 0, desc["gen"], sequence), trace, \
            None, None

    a = desc["own_pci"] % 3
    neighbors = []
    if desc["n1_en"]:
        neighbors.append((0, desc["n1_pci"] % 3))
    if desc["n2_en"]:
        neighbors.append((1, desc["n2_pci"] % 3))

    for k in range(192):
        if k % 3 == a:
            continue
        h0 = est[0][k]
        h1 = est[1][k]
        s = h0[0] ** 2 + h0[1] ** 2 + h1[0] ** 2 + h1[1] ** 2
        interference = sum(max(0, average[n][k // 24]) for n, r in neighbors if r == k % 3)
        d = 2 * (noise[k // 12] + interference)
        l = sinr_index(s, d)
        trace["S"].append(s)
        trace["D"].append(d)
        trace["l"].append(l)
        trace["w"].append(eesm_term(l, desc["scale"]))

    l_eff = eesm(trace["l"], desc["scale"], desc["beta"])
    bler = bler_table[bler_index(l_eff)]
    record = record_word(1, int(bler <= desc["qin"]), int(bler >= desc["qout"]),
                         desc["subframe"], desc["window"], bler, l_eff, desc["gen"], sequence)
    return record, trace, sum(trace["w"]), l_eff


def words_to_estimates(words):
    """Estimate RAM words of ports 0 and 1 (k = 0 to 191 each) as (I, Q)."""
    pairs = [(signed(w >> 16, 16), signed(w, 16)) for w in words]
    return [pairs[0:192], pairs[192:384]]
