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

The interpolation goal was 2,304 cycles, for LANES = 2, when this bench ran; the locked limit is now 4,608 cycles for LANES = 1 (synthesis.rst).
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

Test-mode sequence in the main bench
====================================

The runs below are on the RTL of commit fd21e05 with the testbench of this change.
The test-mode sequence of ``rlm_test_tb`` now also runs in ``rlm_tb``: the tables run
takes ``+test_modes`` and makes both passes (``scan_se`` changing in the low and in
the high phase of the fast clock) before its initial reset, so the main bench still
has twelve runs. The backpressure run takes ``+ind_hold=40248`` and holds
``ind_ready`` low for eight subframes instead of the case's four, and the hold
monitor checks the stop (Verification plan, section 3.5).

The case's four-subframe hold already reached ``elem_ready``. With the hold monitor
on the unchanged run, the input stopped after 9,806 elements of the hold and stayed
stopped for 1,307 rx_clk cycles, 944 of them inside the hold, which left no margin
over the 512 cycles that mark a stop. With eight subframes the stop lasts 12,058
cycles::

    NOTE input stopped after 9806 elements of the ind_ready hold, at element 12686 (tag 0x47, subcarrier 14), record of subframe 0 waiting
    NOTE input stopped for 12058 rx_clk cycles, resumed 363 after the ind_ready hold

The stop comes in symbol 7 of subframe 4 with the record of subframe 0 waiting, three
symbols after the earliest stop that the specification allows. Every record matches
the model, and the workload run still prints ``FIGURE elem_stall_cycles 0``.

The bench check, ``signoff run signoff/rlm.toml -j 4 --only lock,design,bench --out
build/tbwork/bench``, fails one item of 18. All twelve runs end with BENCH PASS in
14.4 s together, but the main bench now toggles scan_clk while ``design.json`` gives
it no period::

    FAIL  bench        17 of 18 items passed, 45 s
            fail clock/scan_clk: period_ns is null; the runs applied 40.0 ns
    figures: bench_elem_stall_cycles=0 bench_interp_cycles=4608

The same check on a copy of ``design.json`` with ``period_ns`` 40.0 for scan_clk
(the specification's 25 MHz, section 11.1), ``signoff run
build/tbwork/cfg/rlm_scanclk.toml -j 4 --only lock,design,bench --out
build/tbwork/bench_scanclk``, passes 18 of 18 in 49 s. With that value then set in
``design.json``, ``signoff run signoff/rlm.toml -j 4 --only lock,design,bench --out
build/signoff/bench`` passes 18 of 18 items in 46 s.

The mutant check, ``signoff run signoff/rlm.toml -j 4 --only
lock,design,bench,mutants --out build/tbwork/mutants``, took 617 s::

    PASS  mutants      2 of 2 items passed, 617 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The main bench alone was measured with a copy of ``signoff/rlm.toml`` without the
``[[extra_bench]]`` table, ``build/tbwork/cfg/rlm_main.toml``, run from the
repository root as ``signoff run build/tbwork/cfg/rlm_main.toml -j 4 --only
lock,design,bench,mutants --out build/tbwork/mutants_main`` (484 s)::

    all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Both runs also fail the bench item on scan_clk, as above. The results are given in
the table below. The first column is the last record above (commit 5a0a685), the
second the first mutant run of this change, before the stop point was checked, and
the third the final runs.

===================================  ===========  ============  ===========
Item                                 5a0a685      First run     Final run
===================================  ===========  ============  ===========
All-module draw, both benches        27 of 30     27 of 30      27 of 30
All-module draw, main bench alone    23 of 30     27 of 30      27 of 30
Control draw, both benches           17 of 20     17 of 20      18 of 20
Control draw, main bench alone       not given    17 of 20      18 of 20
Runs of the main bench               12           12            12
Time of the twelve runs              11.2 s       15.9 s        14.4 s
===================================  ===========  ============  ===========

In the final draw the tables run is the first to catch six mutants, five of them
in test-mode logic or reached only through it: the idle term of the rx controller,
the controllers' domain select, the test-mode bypass of the dsp reset synchronizer,
a synchronizer stage without reset and a constant of the rx register agent. The first run
left mutant 94 of the control draw (ingest writes element words for symbols that are
not reference symbols, which the combiner discards). It shows only as a buffer that
fills early: under the long hold the input stopped at element 2 of symbol 4 of the
held subframe. The stop-point check catches it::

    BENCH FAIL input stopped at element 12098 (tag 0x44) with the record of subframe 0 waiting, before the buffer could be full

Each new check was seen to fail once on a bad input, as the table below gives. The
mutant runs use the sign-off command's mutated netlist rebuilt with this testbench in
``build/tbwork/mbench``, and the RTL copies are in ``build/tbwork/bad``.

=================  ==================================================  ==========================
Check              Bad input                                           Result
=================  ==================================================  ==========================
Stop reached       ``+ind_hold=15000``, shorter than the stop          BENCH FAIL, hold ended
                                                                       without a stop
Stop point         mutant 94, and a copy whose combiner never lowers   BENCH FAIL, stop before
                   its count of outstanding subframes from two         the buffer could be full
Record waiting     14 of the 150 mutants of the mutated netlist, run   BENCH FAIL, no record
                   one at a time on the backpressure run               offered
Input held         a copy whose ingest writer claims space after       BENCH FAIL, element taken
                   5,000 cycles full                                   after the stop
Input resumed      a copy whose mapper never starts again once two     BENCH FAIL, element not
                   records wait                                        taken in 2,048 cycles
``+ind_hold``      the workload run, which has no timed hold           BENCH FAIL, nothing to
                                                                       lengthen
=================  ==================================================  ==========================

A copy whose mapper drops a record after 30,000 cycles of waiting fails on the
existing check of a withdrawn record before the new ones act.

Five survivors remain, three of the all-module draw and two of the control draw.
The three of the all-module draw are those of the record above. Mutant 98 loads the
first power sum of a PRB only in a cycle with ``sum_valid`` low. An own element takes
two cycles (specification, section 5.4), and a probe on a copy of the testbench in
``build/tbwork/probe`` found ``sum_valid`` high in two consecutive cycles in none of
the twelve runs, so the load always falls in the idle cycle between. Mutant 100
keeps CORDIC results that a flush should discard. The same probe found a flush with
a CORDIC operation in flight once (mbist run), on a PRB magnitude that is not used
again. Only a flush in the six cycles after a symbol's angle request could reach an
output (FREQ), and placing one needs a case with a reference symbol out of sequence
right after symbol 11, which the case generator does not yet write.

Interference estimator queue
============================

The survivor ``u_interf.queue[105]`` stuck at 0 is bit 0 of the estimator's fourth
queue entry. A run of ``rlm_tb`` that fills that entry was searched for on
2026-12-23 at commit 07d54a9, whose RTL is that of commit 15d8046. The probe was a
copy of the testbench that also reads the estimator's queue count and counts the
loads of the fourth entry, and it is not committed. No run loaded that entry. The
largest count over a symbol was three in workload, framing and dr02_dr04, and two in
config and backpressure.

Further probe runs held ``ind_ready`` low once a record had been taken, so that
the combiner held off a symbol-0 header while the whole symbol arrived in the
crossing buffer, and read the buffer at its full rate after the hold. In dr02_dr04
the hold started at the seventh record and lasted 16,500 dsp_clk cycles. The header
of symbol 0 of subframe 7, whose two neighbors have equal shift, reached the
estimator at element 30,986, 842 elements after the symbol began. In the workload the
hold started at the third record and lasted 16,000, 16,500 and 17,000 cycles. Every
record matched the model, the count again reached three, and the fourth entry was
never loaded. Holds of 15,400 to 16,800 cycles in dr02_dr04 gave the same. The
combiner passes at most two neighbor words in four cycles, and the verification
plan, section 8, derives the bound of three from that. No run was added to
``rlm_tb`` for the mutant.

The sign-off run ``signoff run signoff/rlm.toml -j 4 --only
lock,design,bench,mutants,coverage --out build/signoff/bench`` on the same commit
gave the results in the table below. ``make -C tb all`` took 46.2 s for the twelve
runs on the same machine beside other jobs.

======================  =====================================================
Item                    Result
======================  =====================================================
lock, design            2 of 2, 14 of 14 items passed
bench                   18 of 18 items passed in 133 s, 25.9 s of simulation
                        for the twelve runs
Workload figures        ``elem_stall_cycles`` 0, ``interp_cycles`` 4,608
Coverage, main bench    94.1 % of lines, 93.4 % of branches
All-module draw         26 of 30 caught (bar 26), main bench alone
Control draw            20 of 20 caught, one set aside, main bench alone
Survivors               gate wrapper clock of ``u_gate_x2_ready`` stuck at 1,
                        BLER RAM enable not gated in a test, checkerboard
                        background stuck, ``u_interf.queue[105]`` stuck at 0
======================  =====================================================
