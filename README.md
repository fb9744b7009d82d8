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

<img src="runs/placed.png" width="420" alt="Placed rlm: cell density in blue, macros in grey with their pin edge in yellow, the south-east keep-out in red">

The block is **not signed off**. It is placed with timing met at placement, and a
first clock tree and global route exist; detailed routing, GDS and the whole
sign-off run come next.

## Targets and results

The figures below come from the RTL of commit 5a0a685, unchanged since, and from the
runs named in the last column, which are recorded in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed setup, dsp_clk (slow, 5 % OCV) | WNS at least -0.43 ns | +0.161 ns | runs/placement.rst |
| Placed setup, rx_clk, apb_clk, scan_clk | within 5 % of the period | +5.973, +5.795, +13.904 ns | runs/placement.rst |
| Utilization at floorplan, aspect | 54 %, 1.25:1 | 53.78 %, 1.250 | runs/placement.rst |
| Element input stall, workload | 0 cycles | 0 | runs/bench.rst |
| Interpolation per window | 2,304 cycles (locked, for LANES = 2) | 4,608 at LANES = 1 (open) | runs/bench.rst |
| Frequency loop bound | at most 20 dsp_clk cycles | 16 at R = 1 and R = 4 | runs/bench.rst |
| Testbench | 12 runs pass, under 40 s | 12 pass, 11.2 s | runs/bench.rst |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (main bench alone: 23 of 30) | runs/bench.rst |
| Coverage, lines and branches | 90 % | 92.7 %, 92.5 % (main bench alone) | runs/bench.rst |
| Size | 31,000 cells planned, 62,000 ceiling | 77,461 logic cells | runs/synthesis.rst |
| Early sign-off, every mode | pass | lock, sdc, constrained, exceptions pass | runs/placement.rst |
| Clock skew per domain, after the tree | 0.6 ns | dsp 1.395, rx 1.330, apb 0.326 ns (fails) | runs/cts_route.rst |
| Insertion delay, after the tree | 2.7 ns | dsp 3.217, rx 3.437, apb 1.566 ns (fails) | runs/cts_route.rst |
| Hold after the tree (fast corner) | no failure | none (440 endpoints repaired) | runs/cts_route.rst |
| Global route overflow | none | none | runs/cts_route.rst |
| Detailed route, DRC, LVS, IR drop, full sign-off | no violation | not finished or not run | runs/cts_route.rst |

Closed: the specification and interface (doc/), the review table with DR-01 to DR-17
(doc/design_review.rst), the reference model and its twelve cases, the complete RTL,
the testbench, the loop bound, the three mode constraints, and the flow through
detailed placement with the floorplan, grid and scan chains of the plan.

Open, each listed in signoff/pending or below:
- the locked interpolation goal, which assumes LANES = 2 while LANES = 1 is nearest
  to the planned cell count;
- mutants at a release, where only the main bench counts (23 of 30 without the
  test-mode bench);
- the clock trees miss the skew and insertion limits, and the three trees are not yet
  balanced to a common insertion delay (DR-11);
- setup at global route (dsp_clk -0.784 ns, the CORDIC's normalization) and three
  thin RTL paths noted in runs/placement.rst;
- detailed routing, GDS, the LEF abstract and the full sign-off in every mode.

## Tools

The installed sign-off command `signoff` is the project's sign-off and is required.
The flow also needs OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit at `$PDK_ROOT`. `.ci/run` checks that they are present and fails if one
is missing.

## Test command

    make ci

This is what `.ci/run` calls. It runs the model's self-tests, checks that the
committed cases regenerate, runs every unit bench and the loop bound, runs
`signoff run signoff/rlm.toml --only lock,design,bench,mutants,goals`, takes the
flow from synthesis through detailed placement with the floorplan checks, runs
`signoff run --early` on the placed database, and runs the project's own netlist
simulations (controllers, four-state, scan shift) with their bad inputs. Other
targets: `make help`.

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
missing, and it is redone only when the content of an input has changed.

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
