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

<img src="runs/routed.png" width="420" alt="Routed rlm, run 6: Metal2 red, Metal3 green, Metal4 blue, Metal5 yellow, TopMetal1 supply pins grey">

The block is **not signed off**. Run 6 is routed to GDS with every fix that the
first whole sign-off run (run 4) called for; its sign-off figures are below, and
what is left is listed under Open.

## Targets and results

The RTL is frozen at commit 8961d39 (section RTL freeze). Figures come from the runs
named in the last column, which are recorded in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode (slow, extracted, 5 % OCV) | no negative slack | -0.080 ns on 4 endpoints in func and capture, shift met (open) | runs/run6.rst |
| Hold, every mode and corner | no negative slack | -0.095 ns, at most 19 endpoints, SRAM inputs (open) | runs/run6.rst |
| Clock skew per domain, routed | 0.6 ns | dsp 0.545, rx 0.462, apb 0.268 ns | runs/run6.rst |
| Insertion delay, port to every flop and SRAM pin, routed | 2.7 ns | dsp 2.405, rx 2.089, apb 1.232 ns; shift 2.476 ns | runs/run6.rst |
| scan_clk skew across the three trees, shift, routed | 0.6 ns | 0.638 ns (open) | runs/run6.rst |
| Clock-pin slew, typical corner | 150 ps | 328.6 ps on 2 of 9,895 pins (open) | runs/run6.rst |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 38 and 36 pins over, mostly SRAM pins; 187 ports without a buffer (open) | runs/run6.rst |
| Global route overflow | none | none | runs/run6.rst |
| Router markers, antennas | none | none, none | runs/run6.rst |
| DRC (kit's main rules), LVS | no marker, clean | 0 markers, 14 of 14 | runs/run6.rst |
| Static IR drop, fed at the chip's strap crossings | 3 % | VDD 0.070 %, VSS 0.056 % | runs/run6.rst |
| Power, workload | figure | 96.6 mW | runs/run6.rst |
| Utilization at floorplan, aspect | 54 %, 1.25:1 | 53.78 %, 1.250 | runs/placement.rst |
| Element input stall, workload | 0 cycles | 0 | runs/bench.rst |
| Interpolation per window | 4,608 cycles (locked, LANES = 1) | 4,608 | runs/bench.rst |
| Frequency loop bound | at most 20 dsp_clk cycles | 16 at R = 1 and R = 4 | runs/bench.rst |
| Testbench | 12 runs pass, under 40 s | 12 pass, 14.4 s | runs/bench.rst |
| Mutants, main bench alone | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | runs/signoff_run4.rst |
| Coverage, lines and branches, main bench alone | 90 % | 93.0 %, 93.0 % | runs/signoff_run4.rst |
| Gate simulation, synthesized and final netlists | pass | 24 of 24 | runs/run6.rst |
| Equivalence, crossings, structure | pass | pass (final netlist of run 6) | runs/run6.rst |
| Size | 62,000 cells, 1.5 times at most | 83,747 synthesized cells (size check passes) | runs/run6.rst |

Closed: the specification and interface (doc/), the review table with DR-01 to DR-17
(doc/design_review.rst), the reference model and its twelve cases, the complete RTL,
the testbench, the three mode constraints, and the flow from synthesis to GDS with
the floorplan, grid, scan chains and clock trees of the plan, an ECO stage, and the
hand-off views.

Open, each listed in signoff/pending or below:
- timing after routing: setup -0.080 ns on four interpolator multiplier endpoints and
  hold -0.095 ns on up to 19 SRAM inputs, with slew and load over the limits on 38 and
  36 pins (mostly the coefficient SRAM's) and 187 ports without a buffer; these are for
  a timing ECO on the routed database; the first trial of flow/eco_timing.tcl (run 7)
  met setup and hold but left 42 new nets unrouted and one antenna, so run 6 stays
  the best routed database (runs/run6.rst, section 7);
- two clock pins at 328.6 ps of slew at the typical corner, behind a register-group
  pad of the tree, and 0.638 ns of scan_clk skew across the three trees once routed
  (the balance is set with placement parasitics);
- the locked interpolation goal, which assumes LANES = 2 while LANES = 1 is nearest
  to the planned cell count;
- the `rtl` proof, mutants and coverage were not rerun on run 6 (run 4's sign-off ran
  them on the same RTL and testbench; `rtl` took 115 minutes), and the kit's extra DRC
  rules are left out, as at a release of a block over 10,000 cells;
- `make signoff` has not yet been run as a whole.

## RTL freeze

The RTL is frozen at commit 6f16884. It was first frozen at 8961d39, after the CORDIC
change that the global route of run 4 called for; the sign-off `rtl` check then
failed on that RTL, because synthesis turned the CORDIC's unpacked angle array into a
memory whose register names overlap the RTL's at other stages, and 6f16884 makes the
array packed, with a miter proof that the function is unchanged (runs/run8.rst,
section 6). A later RTL change needs a reason from a report, a review finding or a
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
