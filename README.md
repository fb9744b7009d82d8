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

<img src="runs/routed.png" width="420" alt="Routed rlm, run 16: Metal2 red, Metal3 green, Metal4 blue, Metal5 yellow, TopMetal1 supply pins grey">

**Release 1.1 (commit fb36b52, run 16) is the signed-off release. The commits after
c669d89 add functional clock gating for lower power; their first whole sign-off
(run 18) failed, no whole sign-off has run since, and they are not signed off.** To rebuild release 1.1, check out
fb36b52 and run `make signoff` with an empty build folder (1 h 31 min on the machine
of run 16).

Release 1.1 was built by `make signoff` from a clean checkout of commit 79493d7
(run 16, runs/run16.rst), whose sign-off run ended in `SIGNOFF PASS rlm: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record`, with all 19 own scripts
passing. Commit fb36b52 corrects only the summary of `make signoff`
(scripts/signoff_summary.sh). A clean `make signoff` of commit c669d89 on another
machine of the same kind gave `SIGNOFF PASS rlm: 30 passed` with `record` among them,
19 of 19 own scripts and `signoff: PASS`, with run 16's figures to the last digit.
The release sign-off, `signoff run signoff/rlm.toml --release` on run 16's database,
ended in `SIGNOFF PASS rlm: 30 passed; not applicable: frozen, rebuilt, levels,
faults` (runs/release.rst).

Release 1.1 takes 97.63 mW on the workload. The work since then (runs/power.rst)
adds 173 functional clock gates (specification, section 11.5), a clock tree sized
to its loads and built around the gates (section 11.4), and synchronizer stages kept
next to each other, with a workload power goal of 50 mW in signoff/rlm.toml. Run 18,
a clean `make signoff` of commit bc66fc0 (runs/run18.rst), took 29.32 mW on the
workload, with setup +0.145 ns and hold +0.011 ns, and every insertion delay within
2.7 ns. It failed on four sign-off checks and five own scripts:

| Item | Run 18 | State |
|---|---|---|
| Sign-off `clocks` | 9 register clock pins over 150 ps at the typical corner (194.35 ps) | passed on run 19, trial 19f (131.52 ps); no whole run yet (DR-21) |
| Own clock report | dsp skew 0.639 ns, scan_clk span 0.669 ns, limit 0.6 ns | passed on run 19, trials 19e and 19f (0.491 and 0.499 ns); no whole run yet (DR-21) |
| Sign-off `rtl` | 7 outputs and 1,701 gated registers reported different | open as a `tool:` row; `make rtl-equiv` proved all 14 modules |
| Sign-off `structure` | `ind_data[60]` tied low (record bit 60 is zero) | listed under `[[allow]]`; the check alone then passed on run 18's database |
| Sign-off `ir`, own power-sources | feed points of release 1.1's die | table written again from run 18's grid; the check alone then passed (drop 0.442 mV) |
| Own handoff, handoff-bad, handoff-compare | timing view check refused the tied output | check corrected; passed on run 18's database |

The corrections after the run were checked one at a time on run 18's database,
not by a whole `make signoff`. signoff/pending holds a row for each item still open.

Since run 18 the timing ECO mends the clock trees on the extraction of the routed
layout (specification, section 11.4; flow/eco_clock.tcl): a tree buffer whose far
sinks see too much slew gets a copy of itself beside them, and after the first
repair round the early register groups get pads. On run 18's database (run 19,
trial 19e, runs/run19.rst) the own clock report then passed, with dsp skew
0.491 ns, scan_clk span 0.499 ns and every insertion within 2.642 ns, and the worst
register clock-pin slew came to 0.181 ns at the slow corner. That trial's second
round left -0.01 ns of hold; the ECO now goes on to further rounds while a slack is
negative, and its third round (trial 19f) ended at setup +0.13 ns and hold
+0.02 ns on the ECO's extraction. The sign-off clocks check on trial 19f's database
passed all 24 items, with the worst clock-pin slew at 131.52 ps typical and no pin
over 150 ps, so its pending row was removed. No whole `make signoff` has run with
these changes, and no other sign-off check has run on them. The sign-off `rtl`
check, tried again with signoff 1.6d, gave the same result as in run 18
(runs/run19.rst, section 6).

Release 1.0 (commit dbe488b, run 12, runs/run12.rst) was not signed off: one SRAM
address pin was 0.033 ns over its slew limit and the sign-off `rtl` check did not
pair the registers that synthesis had merged. Both are closed at their cause in
release 1.1: a buf_2 drives each gate-driven SRAM input from the pin rows, the tree
stage leaves no register or SRAM clock pin on a net that drives the next tree level,
the timing ECO buffers each net over a slew limit until no pin is over, synthesis
keeps the RTL's register names and encodings, and the merged registers are named in
`[[retimed]]` (runs/rtl_check.rst).

## Targets and results

Figures come from run 16, `make signoff` at commit 79493d7 (RTL of commit 6f16884),
recorded in runs/run16.rst; the sign-off's figures are in runs/signoff.csv.
Commits after 79493d7 change only the summary of `make signoff`, documents and
records.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode (slow, extracted, 5 % OCV) | no negative slack | +0.359 ns | run 16, commit 79493d7 |
| Hold, every mode and corner | no negative slack | +0.022 ns (fast corner) | run 16, commit 79493d7 |
| Clock skew per domain, routed | 0.6 ns | dsp 0.381, rx 0.330, apb 0.065 ns | run 16, commit 79493d7 |
| Insertion delay, port to every flop and SRAM pin, routed | 2.7 ns | dsp 2.327, rx 2.103, apb 1.194 ns; shift 2.518 ns | run 16, commit 79493d7 |
| scan_clk skew across the three trees, shift, routed | 0.6 ns | 0.507 ns | run 16, commit 79493d7 |
| Clock-pin slew, typical corner | 150 ps | 65.357 ps, no pin over | run 16, commit 79493d7 |
| Slew and capacitance | Liberty's and the SDC's limits | no pin over in any mode or corner; worst SRAM input u_acc0_ram A_DIN[6] 0.4889 ns against 0.5952 ns (slow) | run 16, commit 79493d7 |
| Port buffers | a buffer at each port that switches | 221 ports, each at its pin | run 16, commit 79493d7 |
| Global route overflow | none | none | run 16, commit 79493d7 |
| Router markers, antennas | none | none, none | run 16, commit 79493d7 |
| DRC (kit's main rules), LVS | no marker, clean | 3 of 3 items, 14 of 14 | run 16, commit 79493d7 |
| Static IR drop, fed at the chip's strap crossings | 3 % | VDD 0.0545 %, VSS 0.0528 % | run 16, commit 79493d7 |
| Power, workload | figure | 97.63 mW | run 16, commit 79493d7 |
| Die area | at most 3,220,000 um2 | 3,197,963 um2 | run 16, commit 79493d7 |
| Utilization at floorplan, aspect | 54 %, 1.25:1 | 53.93 %, 1.250 (core) | run 16, commit 79493d7 |
| Element input stall, workload | 0 cycles | 0 | run 16, commit 79493d7 |
| Interpolation per window | 4,608 cycles (LANES = 1) | 4,608 | run 16, commit 79493d7 |
| Frequency loop bound | at most 20 dsp_clk cycles | 16 at R = 1, 2 and 4 | run 16, commit 79493d7 |
| Testbench | 12 runs pass | 12 pass (bench 18 of 18 items) | run 16, commit 79493d7 |
| Mutants, main bench alone | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 16, commit 79493d7 |
| Coverage, lines and branches, main bench alone | 90 % | 94.0 %, 93.8 % | run 16, commit 79493d7 |
| RTL against the final netlist (rtl) | pass | pass, 7 of 7 items; 2,213 of 30,706 compare points rest on 20,000 random cycles, not on a proof | run 16, commit 79493d7 |
| RTL against the synthesized netlist, own check (make rtl-equiv) | every module proved | all 14 kept modules proved, 0 points unproven, u_combiner in 186 s (2,141 points) | run 16's synthesized netlist, commit fb36b52 |
| Gate simulation, synthesized and final netlists | pass | 24 of 24 | run 16, commit 79493d7 |
| Equivalence, crossings, structure | pass | pass | run 16, commit 79493d7 |
| Size | 62,000 cells, 1.5 times at most | 83,707 synthesized cells (size check passes) | run 16, commit 79493d7 |
| Own scripts of make signoff, each with its bad input | pass | 19 of 19 pass (controllers, four-state, clock report, floorplan, loop bound, feed points, ECO extraction, bench mutants, scan shift, views and their comparison, with their bad inputs) | run 16, commit 79493d7 |

Closed: the specification and interface (doc/), the review table with DR-01 to DR-17
(doc/design_review.rst), the reference model and its twelve cases, the complete RTL,
the testbench, the three mode constraints, the flow from synthesis to GDS with the
floorplan, grid, port buffers, SRAM pin cells, scan chains and clock trees of the
plan, the antenna and timing ECO stages, the hand-off views with their checks, the
integration and test notes (doc/integration.rst, doc/dft.rst), and `make signoff`
from a clean checkout.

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

signoff/pending holds no row. The kit's extra DRC rules and the density rules are
not run; the sign-off leaves them out at this size, and the block has no fill, which
goes in at chip level.

## RTL freeze

Release 1.1's RTL is that of commit 6f16884. The functional clock gates change the
RTL after it, with the power record (runs/power.rst) as the reason; the function at
the ports is unchanged cycle for cycle, as the locked testbench checks.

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
(u_interf count[0] and u_combiner theta[5]); the bad cases were not run again on
run 16's netlist. It is not part of `make signoff`.

## Test command

    make ci

This is what `.ci/run` calls. It runs the model's self-tests, checks that the
committed cases regenerate, runs every unit bench and the loop bound (with its bad
input), runs `signoff run signoff/rlm.toml --only
lock,design,bench,mutants,coverage` (the goals are judged by the whole sign-off,
since the die-area goal needs the routed layout), takes the flow from synthesis through
detailed placement with the floorplan checks, runs `signoff run --early` on the
placed database, and runs the project's own netlist simulations (controllers,
four-state, scan shift) with their bad inputs. `make bench-bad` (part of CI) builds
the bench on RTL copies that carry two once-surviving mutants and requires the named
runs to fail. Other targets: `make help`. The flow half, which sets the time,
starts at once, and the RTL half runs beside it at lower priority. A dry run of
`.ci/run` on a clean clone of commit 459d0cb with an empty HOME took 1,354 s beside
other load, against 2,225 s before (runs/ci_time.rst), so CI is still a little over
its 20-minute aim.

`make signoff` rebuilds the flow to GDS, the timing ECO stage included, runs the
whole `signoff run` and, beside it, every own script on the final results, each with its
bad input (controller and four-state simulations on the routed netlist, clock report
from the routed database, floorplan, utilization and port buffers, loop bound, scan
shift on the routed netlist, supply feed points, the ECO stage's extraction check,
the bench's mutant cases), then writes and checks the hand-off views and compares
their arcs with the sign-off timing, and prints a summary (scripts/signoff_summary.sh,
checked on bad cases by `make signoff-summary-bad`, part of CI). It was run as a whole
from a clean checkout at commit 79493d7 as run 16 in 1 h 31 min on this machine (1 h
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
the arcs of its mode. `make handoff-bad` shows four bad inputs refused, and `make
handoff-compare` times a few arcs of each view against the sign-off timing of the
same database (doc/integration.rst, section 7).

| File | Contents | Made by |
|---|---|---|
| rlm.gds | layout, one top cell rlm | final.gds of flow/gds.sh, copied once its top cell is checked |
| rlm.lef | abstract with pins and obstructions | final.lef of flow/final.tcl (write_abstract_lef), copied |
| rlm.v | gate netlist without supply pins, the eight SRAMs under their kit names | final.v of flow/final.tcl (write_verilog), copied once checked against final.def |
| rlm_slow.spef, rlm_fast.spef | parasitics of the routed nets | extract_parasitics with the platform's rules, write_spef |
| rlm_func.sdc, rlm_shift.sdc, rlm_capture.sdc | constraints of each mode as plain SDC | constraints/rlm_MODE.sdc read on the final database at the slow corner, write_sdc |
| rlm_MODE_CORNER.lib | timing view of cell rlm for each mode and corner, six files | write_timing_model, in a session of its own with only that corner's Liberty and SPEF |

The platform's extraction rules hold one nominal RC model, so the slow SPEF scales
its capacitance by 1.12 and the fast one by 0.88, as the sign-off extraction does;
resistance is nominal in both. The SDC files are written
out rather than copied, because the committed files source the sign-off command's
helpers and work out each budget in Tcl. The timing views leave out the ports'
driving cell, which write_timing_model would otherwise count into every arc from the
clock port. flow/handoff.tcl reads the mode's SDC for them with set_driving_cell
turned off, and the SDC files keep it.
