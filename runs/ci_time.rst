.. ------------------------------------------------------------------
.. ci_time.rst
.. Wall time of make ci, by part
.. ------------------------------------------------------------------

================
Wall time of CI
================

CI runs ``.ci/run``, which calls ``make ci``, on a clean checkout with an empty
HOME, and its aim is 20 minutes. Dry run ci12, ``.ci/run`` on a clean clone of
commit fe387fe from 15:04 UTC on 2026-12-21, took 37 min 5 s (2,225 s). Dry run
ci13, the same on a clean clone of commit 459d0cb with the change below, took
22 min 34 s (1,354 s) and passed. Both ran beside other work on the machine, so
neither is the time of an idle CI machine.

1 Runs
======

The figures of this record come from the runs in the table below. Part timings
ran one part at a time on four cores at ``nice -n 10``.

======  ===============================  ==========================================
Run     What and when (UTC)              Beside it
======  ===============================  ==========================================
ci12    ``.ci/run``, commit fe387fe,     the flow of run 12 (``make signoff``
        2026-12-21 15:04 to 15:41        from 14:20)
T1      part timings, commit 262e2c1     another flow at eight threads, load
        (flow and RTL as fe387fe),       about 7 to 14
        2026-12-21 23:27 to 00:07
T2      flow to the placed database      load 15 to 18
        and scan simulation, commit
        370bfa1, 2026-12-22 00:09 to
        00:30
T3      synthesis alone, commit          load 14 to 21
        459d0cb, 02:55 to 02:58
ci13    ``.ci/run`` at ``nice -n 10``,   another flow at eight threads and other
        commit 459d0cb with this         jobs, mean load 9.6
        change, 2026-12-22 02:30 to
        02:53
======  ===============================  ==========================================

2 Where the time went
=====================

Each part of the two dry runs is listed below with its start and wall time in
seconds from the start of the run. They are read from the log, the stage times that
flow/stage.sh prints, the group times of ``signoff run`` and the times of the files
in the build folder, and for ci13 also from a list of its processes taken every
10 s.

=====================================  ===========  ===========  =====================
Part                                   ci12 start,  ci13 start,  Alone (run)
                                       wall         wall
=====================================  ===========  ===========  =====================
Model tests and cases check            0, 11        10, 10       12 and 9 (T1)
Unit benches, loop bound and its bad   11, 312      10, 188
case
bench-bad, two bench builds            11, 281      10, 111
Sign-off run with -j 8 (ci13: bench    324, 474     4, 482
131, coverage 132, mutants 482)
synth                                  297, 155     1, 221       85 (T1), 117 (T2),
                                                                 209 (T3)
floorplan, macros, pins, scan, grid    452, 43      222, 39      27 (T1), 40 (T2)
global                                 494, 526     261, 457     441 (T1), 463 (T2)
stitch                                 1020, 7      719, 7       5 (T2)
placed                                 1027, 407    726, 350     288 (T1), 381 (T2)
report and picture                     1435, 148    1074, 181    123 (T1)
check-floorplan and its bad cases      1439, 63     1074, 55
Early sign-off                         1585, 198    1078, 189
sim-clkctl and sim-xcheck              1784, 105    222, 56
sim-scan with the placed netlist       1889, 264    1074, 280    199 (T1), 220 (T2)
Bad cases of the three simulations     2153, 72     0 to 299
Whole run                              0, 2,225     0, 1,354
=====================================  ===========  ===========  =====================

In ci12 ``make -j2 ci-rtl ci-flow`` gave all of CI two job slots. The unit benches
and bench-bad took both at the start, so synthesis waited 297 s, and the sign-off
run, the recipe of ci-rtl, waited for every script of ci-rtl. After the flow, a
second ``make`` without -j ran the early sign-off and the six simulations one after
the other for 640 s, though the controller and four-state simulations need only the
synthesized netlist and two of the bad cases need no flow at all. The flow itself
ran beside the sign-off run's eight jobs, and its stages took longer than alone
(T1).

3 Thread count of the flow
==========================

The stages run at four threads (flow/common.tcl). Global placement and design repair
were timed from ci12's grid and stitch databases at two and four threads (T1), as
the table below shows.

==============  ==========  ============
Stage           4 threads   2 threads
==============  ==========  ============
global          441 s       477 s
placed          288 s       305 s
==============  ==========  ============

At both thread counts the global database and the placed DEF were identical to
ci12's. Two more threads saved 8 % and 6 %, so more threads would take well under a
minute off the chain, and the flow keeps its fixed count.

4 Change
========

``make ci`` now starts two ``make`` runs at once and waits for both, so a failure in
one leaves the other to finish. The flow half, ``ci-flow`` with eight job slots,
holds the flow through flow-ci, the early sign-off and the six simulations. Each of
these starts as soon as its input exists, so synthesis starts first, three
simulations follow the synthesized netlist, and the scan simulation, early sign-off,
placed report and floorplan checks run side by side on the placed database. The RTL
half, ``ci-rtl`` with six job slots at ``nice -n 10``, holds the model tests, cases
check, unit benches, loop bound, bench-bad and the sign-off run. The sign-off run is
now target ``ci-signoff`` and starts with the scripts instead of after them.

Every check of ci12 still runs with the same options. The sign-off run keeps ``-j 8``
and ``--only lock,design,bench,mutants,coverage``, and the flow keeps four threads.
``.ci/run`` also prints the exit status and wall time of ``make ci``.

5 Before and after
==================

ci13 passed every check, with the expected refusals of each bad case. Its critical
path was the flow to the placed database and then the scan simulation, and nothing
else held it up. The RTL half at low priority ended at 486 s, and synthesis took
221 s there against 209 s alone (T3). The main figures of the two runs are given in
the table below.

=============================  =====================  ==========================
Figure                         ci12                   ci13
=============================  =====================  ==========================
Commit                         fe387fe                459d0cb with this change
Synthesis started              297 s                  1 s
Placed database written        1,434 s                1,074 s
Placed database to end         791 s                  280 s
RTL half ended                 798 s                  486 s
Whole run                      2,225 s (37 min 5 s)   1,354 s (22 min 34 s)
=============================  =====================  ==========================

The flows of the two commits differ. Commit 370bfa1 added a buffer at each
gate-driven SRAM input, and the synthesis of commit 459d0cb keeps the RTL's register
names and takes 209 s alone against 85 s at 262e2c1 (T3, T1). ci13 therefore carries
about two minutes of synthesis that ci12 did not.

6 Not measured
==============

Neither dry run had the machine to itself, and no run was made on an idle machine or
on the CI machine. The old ``make ci`` was not run at commit 459d0cb, so the saving
at one commit is read from the parts and not measured. The unit benches, bench-bad,
the sign-off run and the early sign-off were not timed alone. Stopping ``make ci``
(SIGTERM to make, SIGINT to its group) was checked with a small stand-in Makefile of
the same recipe, not with a whole CI run.
