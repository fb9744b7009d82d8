<!-- ------------------------------------------------------------------
     README.md
     Hengelo-RLM radio link monitor block
     ------------------------------------------------------------------ -->

# Hengelo-RLM

Hengelo-RLM is the radio link monitor of an LTE-M and NB-IoT modem. It takes the
resource elements of 16 monitored PRBs from the FFT, estimates the serving cell's
channel on antenna ports 0 and 1 and the interference of up to two neighbor cells,
and issues one 64-bit record per subframe with the effective SINR, the BLER of a
hypothetical control channel, and in-sync and out-of-sync flags. It is one flat hard
block, `rlm`, on IHP SG13G2 with eight kit SRAMs, four asynchronous clocks (dsp_clk
115 MHz, rx_clk 61.44 MHz, apb_clk 40 MHz, scan_clk 25 MHz) and three modes (func,
shift, capture).

<img src="runs/run30.png" width="420" alt="Routed rlm, run 30: Metal2 red, Metal3 green, Metal4 blue, Metal5 yellow">

**Release 1.6 (commit 046c1c9, run 30) is the signed-off release.** Its layout is
that of run 29 (runs/run29.rst), `make signoff SIGNOFF_FLAGS="--record -j 8"` from a
clean checkout of commit ab63601 with an empty build folder. That run stopped in
global routing and was started again in the same checkout at commit 3ba176c, which
kept every stage through the clock tree. Its sign-off failed on five clock pins. Run
30 (runs/run30.rst) is `make signoff SIGNOFF_FLAGS="-j 7"` at commit c7ce84e in a
clean checkout whose build folder was a copy of run 29's, so that every stage through
the timing ECO was kept and the new stage eco_pins ran on run 29's database. Its
checkout was moved to commit 046c1c9 during the sign-off, which commits run 29's
recorded figures as runs/signoff.csv. The sign-off ended in `SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with
all 20 own scripts passing, and the release sign-off, `signoff run
signoff/rlm.toml --release`, on the same database and commit ended in
`SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels, faults`
(record check 17 of 17). To rebuild release 1.6, check out 046c1c9 and run `make signoff`
with an empty build folder: every stage then runs from the inputs that runs 29 and 30
ran it from. The commits after it change records and documents only.

Release 1.6 mends a defect of release 1.5's register file. The apply after an apb
reset copied the staged registers when it started, so a staged write that ended in
the first apb_clk cycles after the reset was applied without APPLY, and with rx_clk
slow an APPLY written just after CTRL.APPLY read 0 could carry a staged write that
ended after it. The bench checks of the verification plan, section 3.13, fail on
release 1.5's RTL and pass on release 1.6's (RTL freeze, below).

Release 1.5 (commit 835e280, run 28, runs/release.rst) stays buildable: check out
835e280 and run `make signoff` with an empty build folder. Its sign-off passed, and
its release sign-off was not run.

Release 1.5 mends review item DR-49: after an apb reset, a TBL_DATA access took the
answer of the access that the reset cut, and its own access was never made. The
register file now starts a request toward the rx or dsp agent, or an apply toward
ingest, only once that side's busy level reads free (RTL freeze, below). Bench
checks in the backpressure and rst_apb runs (verification plan, sections 3.11 and
3.12) fail on release 1.4's RTL. Its first layout, run 27 (runs/run27.rst), was
stopped after the tree stage had moved a clock gate 800 um up its branch and left
the dsp tree's latest sink at 3.150 ns against 2.7 ns. The tree stage now keeps such
moves within 300 um and undoes one that makes a gate's flops later (specification,
section 11.4), and run 28's dsp insertion is 2.679 ns. DR-50 and DR-53
(doc/design_review.rst) stay open.

Release 1.4 (commit aad0dfb, run 26, runs/release.rst) stays buildable: check out
aad0dfb and run `make signoff` with an empty build folder. It mends four defects of
release 1.3's RTL (RTL freeze, below), each with a bench check that fails on release
1.3's RTL (verification plan, sections 3.7 to 3.10), and review item DR-48 (an error
answer lost to a dsp reset). Its first two layouts failed: run 24 (runs/run24.rst)
stopped in the timing ECO, and run 25 (runs/run25.rst) failed sign-off on three port
nets that the ECO had routed anew under a copy's name and written unconnected
(DR-52), on the dsp tree's insertion of 2.831 ns against 2.7 ns (DR-54) and on five
clock pins at 340.2 ps (DR-55). Release 1.4's flow gives such nets their names back
after routing, and its tree stage mends tree nets that a row of SRAM halos parts
(specification, section 11.4).

Release 1.3 (commit 6b027c9, run 23, runs/release.rst) stays buildable: check out
6b027c9 and run `make signoff` with an empty build folder.

Release 1.3 adds 113 spare cell groups for metal-only changes (specification,
section 14.2): 3,051 cells, every point of the rows within 167.4 um of each kind
against the plan's 175 um. Its hand-off timing views carry the block's on-chip
variation (doc/integration.rst, section 7), a late and an early view for each mode
and corner, and none of their 4,684 figures is more optimistic than the sign-off's
timing by more than 0.002 ns, where release 1.2's views were optimistic by up to
0.235 ns. The largest pessimism is +0.022 ns, within what the 5 % derates explain.
The die grew from 3,004,499 to 3,093,000 um2 (+2.95 %), and the block takes
29.60 mW on the workload, with setup +0.138 ns and hold +0.021 ns.

Release 1.2 (commit 15d8046, run 20, runs/release.rst) stays buildable: check out
15d8046 and run `make signoff` with an empty build folder. A clean `make signoff
SIGNOFF_FLAGS="-j 8"` of commit 07d54a9 on another machine of the same kind took
1 h 41 min and gave `SIGNOFF PASS rlm: 30 passed` and 19 of 19 own scripts with run
20's figures to the last digit (setup +0.126446 ns, hold +0.021069 ns, power_mw
29.475), a reproduction of release 1.2. Runs 21 and 22 (runs/run21.rst,
runs/run22.rst) were release 1.3's first two whole runs, and their misses (a
synchronizer's hold, the apb tree's insertion in shift, 8 register clock pins over
the slew limit, the supply feed points) are mended in run 23. Runs of the flow do not
repeat exactly: runs 22 and 23 part in the tree stage's last legalization, on the
same placement and code (runs/run23.rst, section 2).

Release 1.2 takes 29.47 mW on the workload, against 97.63 mW for release 1.1 and
the goal of 50 mW in signoff/rlm.toml. It adds 173 functional clock gates
(specification, section 11.5), a clock tree sized to its loads and built around the
gates (section 11.4), synchronizer stages placed next to each other, and a timing
ECO that mends the trees on the extraction of the routed layout (copies of tree
buffers beside far sinks, pads on early register groups). The power record is
runs/power.rst, and the before-and-after table is in runs/run20.rst, section 4.
The clock gate wrapper rlm_clkgate describes the kit cell's function, and synthesis
reads its cell view, so that the sign-off `rtl` check compares the gates
(review finding DR-22).

Release 1.1 (commit fb36b52, run 16, runs/release.rst) stays buildable: check out
fb36b52 and run `make signoff` with an empty build folder (1 h 31 min on the machine
of run 16). Runs 18 and 19 (runs/run18.rst, runs/run19.rst) record the first whole
run of the clock-gated design and the trials of the ECO's clock edits.

Release 1.0 (commit dbe488b, run 12, runs/run12.rst) was not signed off: one SRAM
address pin was 0.033 ns over its slew limit and the sign-off `rtl` check did not
pair the registers that synthesis had merged. Both are closed at their cause in
release 1.1: a buf_2 drives each gate-driven SRAM input from the pin rows, the tree
stage leaves no register or SRAM clock pin on a net that drives the next tree level,
the timing ECO buffers each net over a slew limit until no pin is over, synthesis
keeps the RTL's register names and encodings, and the merged registers are named in
`[[retimed]]` (runs/rtl_check.rst).

## Targets and results

Figures come from run 30 (release 1.6, runs/run30.rst), run 29's layout with the
eco_pins stage, whose sign-off ran on commit 046c1c9; the figures that the stage
does not touch were also read on run 29 (runs/run29.rst). runs/signoff.csv holds
run 29's recorded figures, and the record check of run 30's sign-offs compared
run 30's with them. Release 1.5's figures are in runs/run28.rst.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode (slow, extracted, 5 % OCV) | no negative slack | +0.509 ns (ind_ready to the gate of u_mapper/u_gate_output_head) | run 30, commit 046c1c9 |
| Hold, every mode and corner | no negative slack | +0.020 ns (fast corner, u_combiner/theta_next[22] to u_interp/remainder[5] SCD) | run 30, commit 046c1c9 |
| Clock skew per domain, routed | 0.6 ns | dsp 0.468, rx 0.409, apb 0.431 ns | run 30, commit 046c1c9 |
| Insertion delay, port to every flop and SRAM pin, routed | 2.7 ns | dsp 2.477, rx 2.433, apb 2.096 ns; shift 2.450 ns | run 30, commit 046c1c9 |
| scan_clk skew across the three trees, shift, routed | 0.6 ns | 0.468 ns | run 30, commit 046c1c9 |
| Clock-pin slew, typical corner | 150 ps | 108.31 ps (u_interp/coef_addr[0]), no pin over (run 29: 309.1 ps, 5 pins over) | run 30, commit 046c1c9 |
| Slew and capacitance | Liberty's and the SDC's limits | no pin over in any mode or corner; worst u_xbuf_ram B_BIST_ADDR[7] 0.4346 ns against 0.5952 ns (slow) | run 30, commit 046c1c9 |
| Port buffers | a buffer at each port that switches | 220 ports, each at its pin; ind_data[60] tied low | run 30, commit 046c1c9 |
| Synchronizer stages | next to each other, on one clock net | largest distance 19.1 um (u_regs/u_bist_sync[1]), limit 20 um; 45 of 45 bits on one net | run 30, commit 046c1c9 |
| Spare cells | every kind within 175 um of every row point | 113 groups, 3,051 cells, 166.4 um at most | run 30, commit 046c1c9 |
| Hand-off views against the sign-off timing | 0.002 ns of optimism, no pessimism beyond the derates | 0.000 ns optimism, +0.024 ns pessimism, 4,684 figures | run 30, commit 046c1c9 |
| Router markers, opens, shorts, antennas | none | none | run 30, commit 046c1c9 |
| DRC (kit's main rules), LVS | no marker, clean | 3 of 3 items, 14 of 14 | run 30, commit 046c1c9 |
| Static IR drop, fed at the chip's strap crossings | 3 % | VDD 0.0313 %, VSS 0.0294 % | run 30, commit 046c1c9 |
| Power, workload | 50 mW (goal) | 29.19 mW (release 1.5: 30.05 mW) | run 30, commit 046c1c9 |
| Die area | at most 3,220,000 um2 | 3,108,002 um2 (1967.04 x 1580.04 um) | run 30, commit 046c1c9 |
| Utilization at floorplan, aspect | 54 %, 1.25:1 | 53.78 %, 1.250 (core), spare groups counted | run 29, commit ab63601 |
| Element input stall, workload | 0 cycles | 0 | run 30, commit 046c1c9 |
| Interpolation per window | 4,608 cycles (LANES = 1) | 4,608 | run 30, commit 046c1c9 |
| Frequency loop bound | at most 20 dsp_clk cycles | 16 at R = 1, 2 and 4 | run 30, commit 046c1c9 |
| Testbench | 12 runs pass | 12 pass (bench 18 of 18 items) | run 30, commit 046c1c9 |
| Mutants, main bench alone | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 (survivors in doc/verification.rst, section 8) | run 30, commit 046c1c9 |
| Coverage, lines and branches, main bench alone | 90 % | 95.5 %, 94.6 % | run 30, commit 046c1c9 |
| RTL against the final netlist (rtl) | pass | pass, 7 of 7 items; 1,958 of 30,887 compare points rest on 20,000 random cycles, not on a proof (run 28: 525) | run 30, commit 046c1c9 |
| RTL against the synthesized netlist, own check (make rtl-equiv) | every module proved | all 14 kept modules proved (u_combiner in 307 s) | run 29's synthesized netlist, commit ab63601 |
| Gate simulation, synthesized and final netlists | pass | 24 of 24 | run 30, commit 046c1c9 |
| Equivalence, crossings, structure | pass | pass | run 30, commit 046c1c9 |
| Size | 62,000 cells, 1.5 times at most | 69,322 synthesized cells, 64,888 in the size check | run 30, commit 046c1c9 |
| Own scripts of make signoff, each with its bad input | pass | 20 of 20 pass (controllers, four-state, clock report, floorplan, loop bound, feed points, ECO extraction, bench mutants, scan shift, views and their comparison, with their bad inputs) | run 30, commit 046c1c9 |
| Release sign-off (signoff run --release) | SIGNOFF PASS | SIGNOFF PASS rlm: 30 passed (record 17 of 17 against run 29's figures) | run 30, commit 046c1c9 |

Closed: the specification and interface (doc/), the review table with DR-01 to DR-58
(doc/design_review.rst, where the items still open are marked), the reference model and its twelve cases, the complete RTL,
the testbench, the three mode constraints, the flow from synthesis to GDS with the
floorplan, grid, port buffers, SRAM pin cells, scan chains and clock trees of the
plan, the spare groups, the antenna and timing ECO stages, the derated hand-off views
with their checks, the integration and test notes (doc/integration.rst, doc/dft.rst),
and `make signoff` from a clean checkout.

Open at release 1.0 and closed in release 1.1 (runs/run16.rst, section 4):
- u_acc0_ram A_ADDR[5] was at 0.6286 ns of slew against 0.5952 ns at the slow corner
  in every mode on run 12. The address gate that drove it had been pulled to the
  macro edge with the pin cells, with two inputs over 553 and 847 um of wire. A buf_2
  now drives each gate-driven SRAM input from the pin rows, and the timing ECO buffers
  each net over a slew limit: on run 16 no pin is over a limit, the worst SRAM input
  is 0.4889 ns, and no pin is over the flow's own 1 ns.
- The sign-off `rtl` check: 1,786 of 9,704 registers differed on run 12. Synthesis
  had recoded state machines, widened an array, renamed registers behind ROMs and
  merged 64 bits with equal registers, and the check then doubted every reader
  (runs/rtl_check.rst, section 1). Synthesis now keeps the names and encodings, the
  merged bits stand in `[[retimed]]`, and the check passed on run 16.

Open at run 18 and closed in release 1.2 (runs/run18.rst, runs/run19.rst,
runs/run20.rst):
- Sign-off `clocks` and the own clock report: 9 clock pins over 150 ps (194.35 ps),
  dsp skew 0.639 ns and scan_clk span 0.669 ns on run 18. The timing ECO now copies a
  tree buffer beside far sinks and pads the early register groups on the routed
  extraction (DR-21): 131.52 ps, 0.491 ns and 0.499 ns on run 20.
- Sign-off `rtl`: 7 outputs and 1,701 gated registers reported different on run 18,
  because the check reads a kit cell in the RTL as a black box. The wrapper now gives
  the cell's function and synthesis reads its cell view (DR-22); 7 of 7 items on
  run 20.
- Sign-off `structure` (`ind_data[60]` tied low, now under `[[allow]]`), `ir` (feed
  points written again from the new grid) and the hand-off view checks (the tied
  output): each passed on run 20.

Open at run 21 and closed in release 1.3 (runs/run21.rst, runs/run22.rst,
runs/run23.rst):
- Hold at u_regs/u_rx_ack_sync, -0.013 ns on run 21's ECO extraction: the two stages
  hung on different leaf nets (DR-43). The tree stage now puts both stages of each
  synchronizer on one clock net; on run 23 the worst hold is +0.021 ns elsewhere.
- The apb tree's insertion in shift, 2.732 ns against 2.7 ns on run 21: pads no longer
  take a sink past its tree's latest, and the latest tree gives back the pads ahead of
  its mux (DR-45); 2.599 ns at most on run 23.
- Sign-off `clocks` on run 22, 8 register clock pins at up to 207.3 ps: tree buffers
  far from their sinks now move to them (DR-44); 102.8 ps on run 23.
- The own `power-sources` on run 22: the feed points follow the larger die (DR-46).

Open at run 25 and closed in release 1.4 (runs/run25.rst, runs/run26.rst):
- Sign-off `structure`, `equiv`, `gatesim`, `rtl`, `power` and `ir` on run 25: three
  port nets that the timing ECO had routed anew under a copy's name were written to
  the final netlist unconnected (DR-52). The nets now take their names back after
  routing; every one of these checks passed on run 26.
- The own clock report on run 25: dsp insertion 2.831 ns against 2.7 ns, from a leaf
  group hung across the acc1 and coef row of SRAMs, whose routed wire ran round the
  row's end (DR-54). The tree stage now mends tree nets that a row parts; 2.592 ns
  on run 26.
- Sign-off `clocks` on run 25: five request_clk register clock pins at 340.2 ps, a
  leaf with registers above and below u_coef_ram (DR-55); 104.16 ps on run 26.

Open at run 27 and closed in release 1.5 (runs/run27.rst, runs/run28.rst):
- The tree stage of run 27 moved u_combiner/u_gate_correlation 800 um up its branch
  to a net whose wire it did not count, and its flops came at 3.150 ns, the dsp
  tree's latest sink, against 2.7 ns. The gate step now takes nets within 300 um
  and undoes a move that makes the gate's flops later; on run 28's own placement,
  which is run 27's, the tree stage gave 2.697 ns and the routed layout 2.679 ns.

Open at run 29 and closed in release 1.6 (runs/run29.rst, runs/run30.rst):
- The global routing stage of run 29 stopped with DPL-0033: repair had sized a fixed
  synchronizer stage into the fixed spare beside it (DR-57). A fixed cell that repair
  leaves overlapping another one is now handed to the legalizer and fixed again.
- Sign-off `clocks` on run 29: five register clock pins of a start_clk leaf at
  309.1 ps against 150 ps, after the timing ECO had moved the leaf between two groups
  of sinks about 200 um apart (DR-58). The stage eco_pins moves two of them to the
  leaf beside them; 108.31 ps at most on run 30, no pin over.

signoff/pending is empty. The kit's extra DRC rules and the density rules are
not run; the sign-off leaves them out at this size, and the block has no fill, which
goes in at chip level.

## RTL freeze

Release 1.1's RTL is that of commit 6f16884. The functional clock gates change the
RTL after it, with the power record (runs/power.rst) as the reason; the function at
the ports is unchanged cycle for cycle, as the locked testbench checks.
Commit 15d8046 writes the gate wrapper rlm_clkgate as the kit cell's function (a
latch and an AND), with the sign-off `rtl` check's report on run 18 as the reason
(review finding DR-22); synthesis reads the wrapper's cell view, so the netlist is
unchanged but for source attributes.

The RTL was first frozen at 8961d39, after the CORDIC change that the global route
of run 4 called for; the sign-off `rtl` check then failed on that RTL, because synthesis turned the CORDIC's unpacked angle array into a
memory whose register names overlap the RTL's at other stages, and 6f16884 makes the
array packed, with a miter proof that the function is unchanged (runs/run8.rst,
section 6). The check still failed on runs 9 and 12, on many more registers and
mostly outside the CORDIC, because synthesis renamed, recoded and merged registers.
The synthesis hook flow/synth_register_names.tcl now keeps their names, with no RTL
change (runs/rtl_check.rst). Fourteen RTL registers always equal another register,
which synthesis merges; that is finding DR-18 of the review table, left in the frozen
RTL. A later RTL change needs a reason from a report, a review finding or a failing
test.

Release 1.4 changes the RTL for four defects of release 1.3, each the reason of its
own: a bench check that fails on release 1.3's RTL and passes on release 1.4's
(verification plan, sections 3.7 to 3.10). A start held high through a dsp reset or
from power-up no longer starts the memory test, a coefficient table access no longer
waits while windows queue, a TBL_DATA write cut by an apb reset no longer lands in
coefficient word 0, and a symbol is counted short even when a flush comes before its
padding. The dsp agent's error bit keeps its value through a dsp reset (DR-48), with a
unit bench case that fails without the change.

Release 1.5 changes the RTL for review item DR-49, with the bench check of the
verification plan, section 3.11, as the reason: it fails on release 1.4's RTL, where a
TBL_DATA access right after an apb reset took the answer of the access that the reset
cut. The rx and dsp agents and ingest now drive a busy level, and the register file
starts a request or an apply only once that side reads free (specification,
section 10).

Release 1.6 changes the RTL for a defect of release 1.5, with the bench checks of the
verification plan, section 3.13, as the reason: they fail on release 1.5's RTL. There
the apply after an apb reset waited for ingest's busy level and then copied the
staged registers, so a staged write that ended in the first apb_clk cycles after the
reset was applied without APPLY. With rx_clk slow, an APPLY written just after
CTRL.APPLY read 0 could also wait for that level and carry a staged write that ended
after it. The apply after an apb reset now loads the defaults, and an apply stays in
flight until ingest's busy level reads free (specification, section 10).

## Tools

The installed sign-off command `signoff` is the project's sign-off and is required.
The flow also needs OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit at `$PDK_ROOT`. `.ci/run` checks that they are present and fails if one
is missing.

`make rtl-equiv` compares the RTL with the synthesized netlist module by module, as
a check of the project's own beside the sign-off's `rtl` check (verification plan,
section 9). It cuts registers that have the same name on both sides, proves the
rest with ABC's sweeps, exhaustive simulation of small cones and `&cec`, and fails a
module on any unproven point, tool error or time-out (1,800 s a module). On run 16's
synthesized netlist it proved all 14 kept modules, u_combiner in 186 s (on run
12's, 229 s), and `make rtl-equiv-bad` shows it refusing two altered netlists
(u_interf count[0] and u_combiner theta[5]). On the synthesized netlist of commit
15d8046's sources, which later releases share, it proved all 14 kept modules in
390 s, and `make rtl-equiv-bad` refused both altered netlists again (843 and 28
unproven points, 802 s). On run 24's synthesized netlist of commit 1b55eee's RTL it
proved all 14 again (u_combiner in 297 s), and on run 25's of commit 1f04554's RTL
as well (u_combiner in 278 s). It is not part of `make signoff`.

## Test command

    make ci

This is what `.ci/run` calls. It runs the model's self-tests, checks that the
committed cases regenerate, runs every unit bench and the loop bound (with its bad
input), runs `signoff run signoff/rlm.toml --only
lock,design,bench,mutants,coverage` (the goals are judged by the whole sign-off,
since the die-area goal needs the routed layout), takes the flow from synthesis through
detailed placement with the spare groups and the floorplan checks, checks the
timing ECO's round verdict on six logs (`make eco-loop-bad`), the view comparison
on figure files of its own (`make compare-views-bad`) and the list of endpoints
below the spare allowance on three tables (`make spare-allowance-bad`), runs `signoff run
--early` on the placed database, and runs the project's own netlist simulations
(controllers, four-state, scan shift) with their bad inputs. `make bench-bad` (part of CI) builds
the bench on seven RTL copies, each with a defect that a bench check of the
verification plan was written for (tests/cases/bench), and requires the named run to
fail with the named text. Other targets: `make help`. The flow half, which sets the time,
starts at once, and the RTL half runs beside it at lower priority. A dry run of
`.ci/run` on a clean clone of commit 459d0cb with an empty HOME took 1,354 s beside
other load, against 2,225 s before (runs/ci_time.rst). On a clean clone of commit
0228035, with the spare groups in the placement, it took 995 s with an empty HOME
beside a whole `make signoff` (run 21), and on one of commit 6b027c9, 414 s beside
run 23's flow.

`make signoff` rebuilds the flow to GDS, the timing ECO stage included, runs the
whole `signoff run` and, beside it, every own script on the final results, each with its
bad input (controller and four-state simulations on the routed netlist, clock report
from the routed database, floorplan, utilization and port buffers, loop bound, scan
shift on the routed netlist, supply feed points, the ECO stage's extraction check,
the bench's mutant cases), then writes and checks the hand-off views and compares
their arcs with the sign-off timing, and prints a summary (scripts/signoff_summary.sh,
checked on bad cases by `make signoff-summary-bad`, part of CI). It was run as a whole
from a clean checkout at commit 3a107b3 as run 26 in 2 h 57 min (1 h 45 min of flow,
44 min of it in the timing ECO's two rounds), at commit 6b027c9 as run 23 in
1 h 46 min (1 h 12 min of flow, 43 min of it in the timing ECO's three rounds), and
at commit 15d8046 as run 20 in 3 h 23 min, beside a second build for most of that
time (2 h 13 min of flow, 1 h 7 min of it in the timing ECO's
three rounds). Run 16 of commit 79493d7 took 1 h 31 min on this machine (1 h
2 min of flow, then the sign-off beside the own scripts); run 15 of commit e3cf54c,
with the same flow figures, took 3 h 9 min on a slower machine of the same kind, and
run 12 of commit dbe488b took 5 h 39 min.

## Repeatability

The flow runs every stage at a fixed thread count (four for placement, eight for
the tree and global routing, twelve for detailed routing and the ECO stages), and on
one machine a stage gives the same result each time it runs: runs 10 and 12 agree
to the last marker up to the timing ECO. A clean `make signoff` of commit 262e2c1 on
a second machine of the same kind gave run 12's figures exactly through the clock
tree (568 placement buffers, 205 port buffers, 731 hold buffers, +0.169 ns setup
after the tree), and the detailed router's first pass already differed there (21,724
against 21,834 markers). Figures from detailed routing on therefore repeat only
within the router's variation between machines.

Runs 22 and 23 broke this: on the same placed database and the same tree-stage
code, their tree stages ended with wire lengths 2.8 um apart after the last
legalization, and the ECO began from setup +0.09496 and +0.11184 ns. A trial build
in the work folder gave run 22's figures to the last digit. The cause was not found
(runs/run23.rst, section 2), so a rebuild of release 1.3 can differ from run 23 from
the tree stage on, within what the ECO's repair on its own extraction holds.

Run 26 and a trial of its tree stage in the work folder, both on run 25's placed
database (the same file as run 26's own, SHA-1), gave the same `cts.odb` to the
last byte.

Run 20 and the build of commit 90b405a beside it (runs/run20.rst, section 5), whose
synthesized netlists differ only in source attributes, gave
the same `final.odb` and `final.v` (SHA-1), and a clean build of commit df6dd09
gave run 18's `cts.odb` and `route_global.odb` exactly.

Runs 15 and 16, clean runs of the same flow (commits e3cf54c and 79493d7, which
differ only in a record) on two machines of the same kind, gave the same figures in
every line of the flow's logs that run 16's record compares, through the ECO's last
round (runs/run16.rst, section 1). The table below lists the figures of the
comparison of run 12 with the second machine beside run 16, and how the flow keeps a
margin.

| Figure | Run 12 | Second machine | Run 16 | Limit | Margin kept by |
|---|---|---|---|---|---|
| Synthesis, placement, tree, setup and hold after the tree | same | same | same as run 15 | | repeat exactly on one thread count |
| Setup, slow corner | +0.410 ns | +0.304 ns | +0.359 ns | 0 | repair on each ECO round's own extraction |
| Worst SRAM input slew | 0.6286 ns | 0.6234 ns | 0.4889 ns | 0.5952 ns | a buf_2 in the pin rows at each gate-driven SRAM input |
| scan_clk span across the trees | 0.591 ns | 0.548 ns | 0.507 ns | 0.6 ns | no mixed tree net, pads added in the ECO's shift balance |

The timing ECO stage repairs on its own extraction of the routed layout, which uses
the same rules as the sign-off, so its repairs follow each machine's routes. Hold is
held by that repair alone (+0.02 ns on the ECO's extraction, +0.022 ns at sign-off in
run 16), so a round that ends before its repair, as run 14's first did, can leave a
few picoseconds.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, verification plan |
| rtl/ | SystemVerilog, one module per file, file list rtl/rlm.f |
| model/ | bit-exact reference model and case generator |
| tb/ | top-level testbench and unit benches |
| tests/cases/ | generated bench cases and bad-input cases of the own checks |
| constraints/ | SDC per mode |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | floorplan check, netlist simulations, generators |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records and the layout picture |

## Hand-off views

`make handoff` writes the views that the chip takes into build/flow/rlm/handoff
(FLOW_OUT/handoff), from the flow's final results as they stand, and `make signoff`
writes them last, after the flow and every check. A step stops when its input is
missing, and it is redone only when the content of an input has changed. Each view
is checked before it is published: the GDS has one top cell, the LEF
(scripts/check_lef.tcl) has every port on its edge and layer, obstructions on Metal1
to TopMetal1 over the outline and nothing in the keep-out or on TopMetal2, and each
Liberty view (scripts/check_liberty.tcl) reads back with cell rlm, every port and
the arcs of its mode. `make handoff-bad` shows four bad inputs refused. `make
handoff-compare` times every arc of the twelve timing views against the sign-off's
flat timing of the same database, with its 5 % derates, and fails on an arc more
optimistic than that by over 0.002 ns, or more pessimistic than the derates explain
by over 0.002 ns; `make handoff-compare-bad` sees views made as release 1.2's were
refused, and a fast view written from a session that holds both corners, whose
clock-to-output is the slow corner's (doc/integration.rst, section 7).

| File | Contents | Made by |
|---|---|---|
| rlm.gds | layout, one top cell rlm | final.gds of flow/gds.sh, copied once its top cell is checked |
| rlm.lef | abstract with pins and obstructions | final.lef of flow/final.tcl (write_abstract_lef), copied |
| rlm.v | gate netlist without supply pins, the eight SRAMs under their kit names | final.v of flow/final.tcl (write_verilog), copied once checked against final.def |
| rlm_slow.spef, rlm_fast.spef | parasitics of the routed nets | extract_parasitics with the platform's rules, write_spef |
| rlm_func.sdc, rlm_shift.sdc, rlm_capture.sdc | constraints of each mode as plain SDC | constraints/rlm_MODE.sdc read on the final database at the slow corner, write_sdc |
| rlm_MODE_CORNER_late.lib, rlm_MODE_CORNER_early.lib | timing views of cell rlm for max and min analysis of each mode and corner, twelve files | write_timing_model in a session of its own with only that corner's Liberty and SPEF, each arc then moved to the flat timing with the SDC's derates (scripts/derate_views.py) |

The platform's extraction rules hold one nominal RC model, so the slow SPEF scales
its capacitance by 1.12 and the fast one by 0.88, as the sign-off extraction does;
resistance is nominal in both. The SDC files are written
out rather than copied, because the committed files source the sign-off command's
helpers and work out each budget in Tcl. The timing views leave out the ports'
driving cell, which write_timing_model would otherwise count into every arc from the
clock port. flow/handoff.tcl reads the mode's SDC for them with set_driving_cell
turned off, and the SDC files keep it. The chip reads the late view for max and the
early view for min analysis and sets a derate of 1.0 on the rlm instance for cell
delays and cell checks (doc/integration.rst, section 7.4).
