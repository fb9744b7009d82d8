.. ------------------------------------------------------------------
.. bench.rst
.. Testbench, unit benches and mutant runs on the RTL
.. ------------------------------------------------------------------

======================
Bench and mutant runs
======================

The sign-off command's bench check, ``signoff run signoff/rlm.toml --only
lock,design,bench``, passed 18 of 18 items at commit 5a0a685: all twelve runs of the
top-level testbench end with BENCH PASS, and every record matches the reference model
bit for bit. The runs take 11.2 s together in Verilator (limit 40 s). The figures of
the workload run (R = 1, two neighbors on own data, one element per rx_clk cycle for
ten subframes) are::

    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608

The interpolation goal of 2,304 cycles is open because LANES = 1 (synthesis.rst).
Every unit bench passes (``make units``), and the combiner's bench measures the loop
bound at 16 cycles at R = 1 and R = 4 (limit 20)::

    LOOP_BOUND max=16 limit=20 PASS

The first mutant run, ``signoff run signoff/rlm.toml --only
lock,design,bench,mutants``, took 287 s and caught 18 of the 30 mutants of the
all-module draw (at least 26 needed) and passed the control draw::

    fail all: 60 % (at least 85), 18 of 30 caught (0 others proved equivalent)

The twelve survivors lay in logic that the functional runs never reached: the clock
controllers and reset bypasses in test mode (five), a bit of the CORDIC's
normalization that only small correlations use, the register file's request to the
rx domain, a synchronizer stage without reset, the MBIST wait and the BIST engines'
checkerboard and enable gating, and the least significant bit of the per-PRB
magnitude.

The tests that followed are a test-mode bench (tb/rlm_test_tb.sv, two runs with
scan_se changing in the low and the high phase of the fast clock), a check in the
main bench that registered outputs never change while their clock is low, a weak own
cell at the start of dr02_dr04 (correlations below 2\ :sup:`15`, so the CORDIC does
not shift), and reads of the rx registers with a local access between them. The
second mutant run, at the commit that added them, gave::

    PASS  mutants      2 of 2 items passed, 330 s
            note: all: 76.7% by the design's own bench alone, which is what binds at a release

27 of the 30 mutants of the all-module draw and 17 of the 20 in control logic are
caught. Three survivors of the all-module draw stay, and no port-level test can see
them in zero-delay simulation: the MBIST wait shortened from 16 to 12 cycles (the rx
side sees the flush within the shorter wait, and the macro ignores its functional
pins while BIST_EN is high), the functional enable of the BLER RAM not gated during a
test (nothing requests that RAM while the MBIST holds the dsp units), and the
checkerboard background stuck (a good memory passes either way; the memory-test unit
bench catches it with an injected fault). At a release only the main bench counts,
and it alone catches 23 of 30 (76.7 %), so the test-mode sequence has to move into a
run of the main bench before a release.

The coverage check, ``signoff run signoff/rlm.toml --only coverage``, at the same
commit, passed 3 of 3 items in 37 s::

    note: lines: 92.7% by the design's own bench alone, which is what binds at a release
    note: branches: 92.5% by the design's own bench alone, which is what binds at a release

No exclusion is used; 38 points in constant functions or in code that parameters
switch off are not counted.
