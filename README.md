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

<img src="runs/routed.png" width="420" alt="Routed rlm, run 9: Metal2 red, Metal3 green, Metal4 blue, Metal5 yellow, TopMetal1 supply pins grey">

The block is **not signed off**. Run 9, the first layout of the RTL frozen at commit
6f16884, went through the whole sign-off with rtl, mutants and coverage included.
It ended in SIGNOFF FAIL with 25 checks passed; rtl, slack, clocks and electrical
failed. What failed is listed under Open and in signoff/pending. `make signoff` has
not yet been run as a whole from a clean checkout.

## Targets and results

Figures come from the runs named in the last column, recorded in runs/. Run 9 is
built at commit 9f272b5 from the RTL of commit 6f16884; its sign-off ran on commit
8ed0a70.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode (slow, extracted, 5 % OCV) | no negative slack | -0.138 ns on 4 dsp_clk endpoints in func and capture (open); shift met | runs/run9.rst |
| Hold, every mode and corner | no negative slack | met | runs/run9.rst |
| Clock skew per domain, routed | 0.6 ns | dsp 0.438, rx 0.387, apb 0.162 ns | runs/run9.rst |
| Insertion delay, port to every flop and SRAM pin, routed | 2.7 ns | dsp 2.354, rx 2.070, apb 1.290 ns; shift 2.480 ns | runs/run9.rst |
| scan_clk skew across the three trees, shift, routed | 0.6 ns | 0.588 ns | runs/run9.rst |
| Clock-pin slew, typical corner | 150 ps | 202.2 ps on 1 of 9,895 pins (open) | runs/run9.rst |
| Slew and capacitance | Liberty's and the SDC's limits | 1 pin over at the slow corner, u_est0_ram A_MEN 0.623 ns against 0.595 ns (open) | runs/run9.rst |
| Port buffers | a buffer at each port that switches | 221 ports, each at its pin | runs/run9.rst |
| Global route overflow | none | none | runs/run9.rst |
| Router markers, antennas | none | none, none | runs/run9.rst |
| DRC (kit's main rules), LVS | no marker, clean | 0 markers, 14 of 14 | runs/run9.rst |
| Static IR drop, fed at the chip's strap crossings | 3 % | VDD 0.05 %, VSS 0.04 % | runs/run9.rst |
| Power, workload | figure | 98.2 mW | runs/run9.rst |
| Die area | at most 3,220,000 um2 | 3,213,260 um2 | runs/run9.rst |
| Utilization at floorplan, aspect | 54 %, 1.25:1 | 53.76 %, 1.250 | runs/run9.rst |
| Element input stall, workload | 0 cycles | 0 | runs/run9.rst |
| Interpolation per window | 4,608 cycles (LANES = 1) | 4,608 | runs/run9.rst |
| Frequency loop bound | at most 20 dsp_clk cycles | 16 at R = 1 and R = 4 | runs/run9.rst |
| Testbench | 12 runs pass | 12 pass (bench 18 of 18 items) | runs/run9.rst |
| Mutants, main bench alone | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | runs/run9.rst |
| Coverage, lines and branches, main bench alone | 90 % | 94.0 %, 93.8 % | runs/run9.rst |
| RTL against the final netlist (rtl) | pass | 1,764 of 9,704 registers unmatched or differing (open) | runs/run9.rst |
| Gate simulation, synthesized and final netlists | pass | 24 of 24 | runs/run9.rst |
| Equivalence, crossings, structure | pass | pass | runs/run9.rst |
| Size | 62,000 cells, 1.5 times at most | 83,779 synthesized cells (size check passes) | runs/run9.rst |

Closed: the specification and interface (doc/), the review table with DR-01 to DR-17
(doc/design_review.rst), the reference model and its twelve cases, the complete RTL,
the testbench, the three mode constraints, the flow from synthesis to GDS with the
floorplan, grid, port buffers, SRAM pin registers, scan chains and clock trees of
the plan, the antenna and timing ECO stages, the hand-off views with their checks,
and the integration and test notes (doc/integration.rst, doc/dft.rst).

Open, each listed in signoff/pending:
- setup -0.138 ns on four dsp_clk endpoints of run 9, behind a buf_1 that the timing
  ECO's fanout repair added to a net that it could not yet estimate (the net was
  routed at 195 fF); the ECO stage needs a second repair on the extraction that it
  ends with (runs/run9.rst, section 3);
- u_est0_ram's A_MEN at 0.623 ns of slew against 0.595 ns, driven by the wrapper's
  enable gate 106 um away, since only registers are pulled to the SRAM pin edges;
- one clock pin at 202 ps of slew at the typical corner, a register left by the tree
  builder on a level-6 net of the rx tree 470 um from its buffer;
- the rtl check: 1,764 of 9,704 registers unmatched or differing on run 9 (110 on run 6,
  where the cause was the CORDIC angle memory); the packed array did not mend it, and
  the wider mismatch is not yet understood (runs/run9.rst, section 4);
- `make signoff` from a clean checkout, and the release.

## RTL freeze

The RTL is frozen at commit 6f16884. It was first frozen at 8961d39, after the CORDIC
change that the global route of run 4 called for; the sign-off `rtl` check then
failed on that RTL, because synthesis turned the CORDIC's unpacked angle array into a
memory whose register names overlap the RTL's at other stages, and 6f16884 makes the
array packed, with a miter proof that the function is unchanged (runs/run8.rst,
section 6). The check still fails on run 9, on many more registers and mostly outside
the CORDIC (runs/run9.rst, section 4). A later RTL change needs a reason from a report, a review finding or a
failing test.

## Tools

The installed sign-off command `signoff` is the project's sign-off and is required.
The flow also needs OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit at `$PDK_ROOT`. `.ci/run` checks that they are present and fails if one
is missing.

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
runs to fail. Other targets: `make help`.

`make signoff` rebuilds the flow to GDS, the timing ECO stage included, runs the
whole `signoff run` and then every own script on the final results, each with its
bad input (controller and four-state simulations on the routed netlist, clock report
from the routed database, floorplan, utilization and port buffers, loop bound, scan
shift on the routed netlist, supply feed points, the ECO stage's extraction check,
the bench's mutant cases), then writes and checks the hand-off views and compares
their arcs with the sign-off timing, and prints a summary. It takes several hours and
has not yet been run as a whole from a clean checkout; its parts were run one by one
on runs 6 and 9.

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
