#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_mapper.py
# Stimulus of the mapper unit testbench
# ------------------------------------------------------------------
"""Writes the scenario of mapper_tb into the given folder.

ops.hex holds one 128-bit line per operation, bits [127:124] the code:
  0 subframe, 1 clear while a subframe runs, 2 hold ind_ready low for
  [31:0] cycles, 15 end.
A subframe line carries [3:0] subframe, [4] half, [12:5] window m,
[13] use_cur, [14] prev_ok, [23:15] own PCI, [32:24] N1 PCI, [33] N1
enable, [42:34] N2 PCI, [43] N2 enable, [59:44] EESM_SCALE, [75:60]
EESM_BETA, [91:76] QIN, [107:92] QOUT, [111:108] gen, [112] load the
estimate set [123:113] into half e mod 2 and announce window e.
est.hex holds 384 words per set (port 0 then port 1, k = 0 to 191),
noise.hex 16 words and avg.hex the 16 averages G ({n, g} order) per
subframe line, bler.hex the 256 table words. scenario.json repeats it
all for the checker.
"""

import json
import random
import sys
from pathlib import Path


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)

    # BLER falls with the SINR index; thresholds near the middle of the
    # table give records in sync, out of sync and neither
    bler = sorted((rng.randint(0, 65535) for _ in range(256)), reverse=True)
    qin_mid = bler[142]
    qout_mid = bler[136]

    ops = []
    est_sets = []
    noise_sets = []
    average_sets = []
    subframes = []

    def estimate_set(kind):
        words = []
        for port in range(2):
            for k in range(192):
                if kind == "zero" or (kind == "mixed" and rng.random() < 0.03):
                    i = q = 0
                else:
                    amplitude = rng.choice([40, 400, 4000, 20000, 32767])
                    i = rng.randint(-amplitude - 1, amplitude)
                    q = rng.randint(-amplitude - 1, amplitude)
                words.append(((i & 0xFFFF) << 16) | (q & 0xFFFF))
        est_sets.append(words)
        return len(est_sets) - 1

    def noise_set(kind):
        if kind == "zero":
            values = [0] * 16
        else:
            values = [rng.choice([0, rng.randint(1, 255), rng.randint(0, 1 << 20),
                                  rng.randint(0, (1 << 27) - 1), (1 << 27) - 1])
                      for _ in range(16)]
        noise_sets.append(values)

    def average_set():
        values = [rng.choice([0, -1, (1 << 23) - 1, -(1 << 23), rng.randint(-(1 << 23), (1 << 23) - 1),
                              rng.randint(0, 1 << 20), rng.randint(0, 3000)]) for _ in range(16)]
        average_sets.append([values[0:8], values[8:16]])

    def subframe(number, m, use_cur, prev_ok, cfg, gen, load=None, noise="mixed"):
        e = m if use_cur else (m - 1) & 0xFF
        desc = {
            "subframe": number, "half": number & 1, "m": m, "window": e,
            "use_cur": int(use_cur), "prev_ok": int(prev_ok),
            "valid": int(use_cur or prev_ok), "gen": gen,
            "est_set": -1 if load is None else load,
        }
        desc.update(cfg)
        noise_set(noise)
        average_set()
        word = number | (desc["half"] << 4) | (m << 5) | (desc["use_cur"] << 13)
        word |= desc["prev_ok"] << 14 | cfg["own_pci"] << 15 | cfg["n1_pci"] << 24
        word |= cfg["n1_en"] << 33 | cfg["n2_pci"] << 34 | cfg["n2_en"] << 43
        word |= cfg["scale"] << 44 | cfg["beta"] << 60 | cfg["qin"] << 76
        word |= cfg["qout"] << 92 | gen << 108
        if load is not None:
            word |= 1 << 112 | load << 113
        ops.append(word)
        subframes.append(desc)

    def config(own, n1=0, n1_en=0, n2=0, n2_en=0, scale=3939, beta=266, qin=1311, qout=6554):
        return {"own_pci": own, "n1_pci": n1, "n1_en": n1_en, "n2_pci": n2,
                "n2_en": n2_en, "scale": scale, "beta": beta, "qin": qin, "qout": qout}

    # One window per subframe (R = 1), window numbers wrapping past 255
    configs = [
        config(0, scale=3940),
        config(0, n1=3, n1_en=1),
        config(0, n1=1, n1_en=1),
        config(5, n1=1, n1_en=1, n2=4, n2_en=1),
        config(7, n1=2, n1_en=1, n2=9, n2_en=1),
        config(2, n2=100, n2_en=1, scale=rng.randint(1, 65535), beta=rng.randint(1, 65535)),
        config(11),
        config(13, n1=503, n1_en=1, beta=0),
        config(4, n1=17, n1_en=1, n2=22, n2_en=1, qin=40000, qout=20000),
        config(6, n1=1, n1_en=1, n2=2, n2_en=1, qin=qin_mid, qout=qout_mid),
        config(9, n2=13, n2_en=1, qin=qin_mid, qout=qout_mid),
    ]
    number = 3
    for index, cfg in enumerate(configs):
        m = (252 + index) & 0xFF
        kind = "mixed"
        noise = "mixed"
        if index == 6:
            noise = "zero"
        subframe(number, m, True, True, cfg, gen=2, load=estimate_set(kind), noise=noise)
        number = (number + 1) % 10

    # All-zero estimates and an all-zero window
    subframe(number, 5, True, True, config(1, n1=2, n1_en=1), gen=2, load=estimate_set("zero"))
    number = (number + 1) % 10

    # A clear while a subframe runs, then three repetitions a window
    ops.append(1 << 124)
    cfg = config(8, n1=14, n1_en=1, n2=33, n2_en=1, qin=qin_mid, qout=qout_mid)
    gen = 3
    for m in range(5):
        if m == 3:
            gen = 4
            cfg = config(8, n1=15, n1_en=1, scale=5000, beta=300, qin=qin_mid, qout=qout_mid)
        for rep in range(3):
            use_cur = rep == 2
            prev_ok = m > 0 and not (m == 3)
            load = estimate_set("mixed") if use_cur else None
            subframe(number, m, use_cur, prev_ok, cfg, gen=gen, load=load)
            number = (number + 1) % 10

    # Output held off across several records
    ops.append(2 << 124 | 30000)
    for m in range(5, 9):
        subframe(number, m, True, True, config(m, n1=m + 1, n1_en=1), gen=4,
                 load=estimate_set("mixed"))
        number = (number + 1) % 10

    ops.append(15 << 124)


    out.mkdir(parents=True, exist_ok=True)
    (out / "ops.hex").write_text("".join(f"{w:032x}\n" for w in ops))
    (out / "est.hex").write_text("".join(f"{w:08x}\n" for s in est_sets for w in s))
    (out / "noise.hex").write_text("".join(f"{n:07x}\n" for s in noise_sets for n in s))
    (out / "avg.hex").write_text("".join(f"{v & 0xFFFFFF:06x}\n"
                                         for s in average_sets for row in s for v in row))
    (out / "bler.hex").write_text("".join(f"{b:04x}\n" for b in bler))
    scenario = {"subframes": subframes, "est": est_sets, "noise": noise_sets,
                "average": average_sets, "bler": bler}
    (out / "scenario.json").write_text(json.dumps(scenario))
    print(f"gen_mapper: {len(subframes)} subframes, {len(est_sets)} estimate sets")


if __name__ == "__main__":
    main()
