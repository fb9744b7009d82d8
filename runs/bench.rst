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

The twelve survivors lie in logic that the functional runs never reach: the clock
controllers and reset bypasses in test mode (five), a bit of the CORDIC's
normalization that only small correlations use, the register file's request to the
rx domain, a synchronizer stage without reset, the MBIST wait and the BIST engines'
checkerboard and enable gating, and the least significant bit of the per-PRB
magnitude. Each gets a better test: an extra bench in test mode, output timing
checks, low-amplitude input and status reads after each reset.
