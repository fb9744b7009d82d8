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

<img src="runs/routed.png" width="420" alt="Routed rlm, run 12: Metal2 red, Metal3 green, Metal4 blue, Metal5 yellow, TopMetal1 supply pins grey">

**Release 1.0 is commit dbe488b, and the block is not signed off.** `make signoff`
from a clean checkout of that commit with an empty build folder (run 12,
runs/run12.rst) built the layout and ended in SIGNOFF FAIL with 25 checks passed:
slack and clocks failed only on run 9's pending rows, under which nothing failed any
more, and rtl and electrical were open. Every own script of `make signoff` passed.
Setup and hold are met in every mode and corner, and the clock trees meet their
limits. Two items stay open, each in signoff/pending: one SRAM address pin is
0.033 ns over its slew limit, and the sign-off `rtl` check does not pair the
registers that synthesis merges (a row whose reason starts with 'tool:'; the
project's own module-by-module check stands in and leaves the combiner unproven).
The release sign-off, `signoff run signoff/rlm.toml --release` on run 12's database
with the pending list of run 12, ended in SIGNOFF FAIL with 28 checks passed; rtl
and electrical, the two open items, failed, as the release bars fail every open
item (runs/release.rst).

Commits after the release change the flow and synthesis to remove both open items
at their cause, and none of them has been through a whole `make signoff` yet. A
buf_2 now drives each gate-driven SRAM input from the pin rows, the tree stage
leaves no register or SRAM clock pin on a net that also drives the next tree level,
and the timing ECO buffers every net that its extraction shows over a slew limit.
Run 14, a development run of these changes on run 12's netlist, is recorded in
runs/run14.rst. It met every slew, capacitance and fanout limit of the sign-off
after the ECO's first round. Its second round, which repairs hold, left new pins
over the flow's own 1 ns limit behind buffers that the resizer put on nets whose
antenna diodes it counts as fanout, and the later rounds have not been run. Synthesis now keeps the RTL's register names and state encoding,
and the sign-off `rtl` check, with the merged registers named in `[[retimed]]`,
passed on the new synthesis after the clock tree (runs/rtl_check.rst). Release 1.1 waits for
one `make signoff` from a clean checkout of these commits.

## Targets and results

Figures come from run 12, `make signoff` at commit dbe488b (RTL of commit 6f16884),
recorded in runs/run12.rst; the sign-off's figures are in runs/signoff.csv.
Commits after dbe488b change only documents, records and signoff/pending.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode (slow, extracted, 5 % OCV) | no negative slack | +0.410 ns (func and capture; shift +5.453 ns) | run 12, commit dbe488b |
| Hold, every mode and corner | no negative slack | +0.023 ns (fast corner) | run 12, commit dbe488b |
| Clock skew per domain, routed | 0.6 ns | dsp 0.441, rx 0.494, apb 0.210 ns | run 12, commit dbe488b |
| Insertion delay, port to every flop and SRAM pin, routed | 2.7 ns | dsp 2.446, rx 2.131, apb 1.378 ns; shift 2.568 ns | run 12, commit dbe488b |
| scan_clk skew across the three trees, shift, routed | 0.6 ns | 0.591 ns | run 12, commit dbe488b |
| Clock-pin slew, typical corner | 150 ps | 68.98 ps, no pin over | run 12, commit dbe488b |
| Slew and capacitance | Liberty's and the SDC's limits | 1 pin over at the slow corner, u_acc0_ram A_ADDR[5] 0.6286 ns against 0.5952 ns (open) | run 12, commit dbe488b |
| Port buffers | a buffer at each port that switches | 221 ports, each at its pin | run 12, commit dbe488b |
| Global route overflow | none | none | run 12, commit dbe488b |
| Router markers, antennas | none | none, none | run 12, commit dbe488b |
| DRC (kit's main rules), LVS | no marker, clean | 0 markers, 14 of 14 | run 12, commit dbe488b |
| Static IR drop, fed at the chip's strap crossings | 3 % | VDD 0.061 %, VSS 0.055 % | run 12, commit dbe488b |
| Power, workload | figure | 100.7 mW | run 12, commit dbe488b |
| Die area | at most 3,220,000 um2 | 3,213,260 um2 | run 12, commit dbe488b |
| Utilization at floorplan, aspect | 54 %, 1.25:1 | 53.74 %, 1.250 (core) | run 12, commit dbe488b |
| Element input stall, workload | 0 cycles | 0 | run 12, commit dbe488b |
| Interpolation per window | 4,608 cycles (LANES = 1) | 4,608 | run 12, commit dbe488b |
| Frequency loop bound | at most 20 dsp_clk cycles | 16 at R = 1, 2 and 4 | run 12, commit dbe488b |
| Testbench | 12 runs pass | 12 pass (bench 18 of 18 items) | run 12, commit dbe488b |
| Mutants, main bench alone | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 12, commit dbe488b |
| Coverage, lines and branches, main bench alone | 90 % | 94.0 %, 93.8 % | run 12, commit dbe488b |
| RTL against the final netlist (rtl) | pass | 1,786 of 9,704 registers differ (open, tool row) | run 12, commit dbe488b |
| RTL against the synthesized netlist, own check (make rtl-equiv) | every module proved | all 14 kept modules proved, u_combiner in 229 s (the check of the commits after the release; the check of dbe488b timed out on u_combiner at 18,000 s) | run 12's synthesized netlist |
| Gate simulation, synthesized and final netlists | pass | 24 of 24 | run 12, commit dbe488b |
| Equivalence, crossings, structure | pass | pass | run 12, commit dbe488b |
| Size | 62,000 cells, 1.5 times at most | 83,779 synthesized cells (size check passes) | run 12, commit dbe488b |
| Own scripts of make signoff, each with its bad input | pass | 19 of 19 pass (controllers, four-state, clock report, floorplan, loop bound, feed points, scan shift, views, with their bad inputs) | run 12, commit dbe488b |

Closed: the specification and interface (doc/), the review table with DR-01 to DR-17
(doc/design_review.rst), the reference model and its twelve cases, the complete RTL,
the testbench, the three mode constraints, the flow from synthesis to GDS with the
floorplan, grid, port buffers, SRAM pin cells, scan chains and clock trees of the
plan, the antenna and timing ECO stages, the hand-off views with their checks, the
integration and test notes (doc/integration.rst, doc/dft.rst), and `make signoff`
from a clean checkout.

Open at release 1.0, each then listed in signoff/pending:
- u_acc0_ram A_ADDR[5] at 0.6286 ns of slew against 0.5952 ns at the slow corner in
  every mode. The address gate that drives it (sg13g2_o21ai_1, the only size in the
  kit) was pulled to the macro edge with the pin cells, and two of its inputs arrived
  over 553 and 847 um of wire at 0.85 and 0.53 ns, inside the flow's 1 ns limit
  (runs/run12.rst, section 2). A buf_2 now drives each gate-driven SRAM input from
  the pin rows, and run 14 met every slew, capacitance and fanout limit with it
  (runs/run14.rst).
- The sign-off `rtl` check: 1,786 of 9,704 registers differed on run 12. Synthesis
  had recoded state machines, widened an array, renamed registers behind ROMs and
  merged 64 bits with equal registers, and the check then doubted every reader
  (runs/rtl_check.rst, section 1). Synthesis now keeps the names and encodings, the
  merged bits stand in `[[retimed]]`, and the check passed on the new synthesis after
  the clock tree, with scan (runs/rtl_check.rst, section 6).

signoff/pending holds no row now, since no whole run of the current commits has
shown a miss. The kit's extra DRC rules and the density rules are not run; the
sign-off leaves them out at this size.

## RTL freeze

The RTL is frozen at commit 6f16884. It was first frozen at 8961d39, after the CORDIC
change that the global route of run 4 called for; the sign-off `rtl` check then
failed on that RTL, because synthesis turned the CORDIC's unpacked angle array into a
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
module on any unproven point, tool error or time-out (1,800 s a module). On run 12's
synthesized netlist it proved all 14 kept modules, u_combiner in 229 s, and `make
rtl-equiv-bad` shows it refusing two altered netlists (u_interf count[0] and
u_combiner theta[5]). It is not part of `make signoff`.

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
their arcs with the sign-off timing, and prints a summary. It takes several hours and
was run as a whole from a clean checkout at commit dbe488b as run 12 (5 h 39 min on
this machine: 3 h 26 min of flow, 1 h 26 min of sign-off, then the scripts and views,
which then ran after the sign-off rather than beside it).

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

The table below lists the figures of that comparison beside run 14, the development
run of the changes since release 1.0 (database of the ECO's first round), and how the
flow now keeps a margin.

| Figure | Run 12 | Second machine | Run 14 | Limit | Margin kept by |
|---|---|---|---|---|---|
| Synthesis, placement, tree, setup and hold after the tree | same | same | | | repeat exactly on one thread count |
| Setup, slow corner | +0.410 ns | +0.304 ns | +0.279 ns | 0 | repair on each ECO round's own extraction |
| Worst SRAM input slew | 0.6286 ns | 0.6234 ns | 0.4671 ns | 0.5952 ns | a buf_2 in the pin rows at each gate-driven SRAM input |
| scan_clk span across the trees | 0.591 ns | 0.548 ns | 0.478 ns | 0.6 ns | no mixed tree net, pads added in the ECO's shift balance |

The timing ECO stage repairs on its own extraction of the routed layout, which uses
the same rules as the sign-off, so its repairs follow each machine's routes. Hold is
held by that repair alone (+0.02 ns margin on the ECO's extraction), so a round that
ends before its repair, as run 14's first did, can leave a few picoseconds.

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
