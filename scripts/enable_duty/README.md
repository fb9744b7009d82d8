# Enable duty of the register banks

`make enable-duty` measures, on the workload run of design.json, how often each
register bank of the RTL loads and how often each SRAM port is selected, for the
choice of functional clock gates. `make enable-duty DUTY_SRC=DIR` measures the RTL
of DIR/rtl/rlm.f instead of this tree's (for an exported commit, say), with this
tree's bench. `make enable-duty-bad` shows the script refusing its bad cases
(tests/cases/duty/README.md).

| Step | File | Result in build/duty/ |
|---|---|---|
| RTL read with its hierarchy kept (read_slang), proc, opt, opt_dff; arrays as registers, their word multiplexers as bit multiplexers so that each word gets its own enable; the enable cones alone, merged by function (freduce) | extract.tcl | hier.json, hier.il, equiv.json, mems.json |
| every flop bit; banks of the same instance, clock and enable function; a wire `duty_*` on each enable, clock and SRAM select pin; the probe | duty.py banks | flops.tsv, banks.json, named.il, probe.sv |
| flat generic netlist with those wires in rlm; checks each is its net | netlist.tcl, duty.py check-named | netlist.v, named.json |
| the bench with tb/Makefile's Verilator options (-j 3) on the RTL, then on the netlist with probe.sv bound into rlm, which counts at each clock edge | run.sh | rtl/run.log, net/run.log, counts.tsv |
| both runs must end in BENCH PASS with the same FIGURE lines, every probed net must be counted, every clock ahead of the gates must have run | duty.py report | duty.tsv, summary.txt |

A bank loads in a cycle when its enable is active at the clock edge, or, for a flop
whose synchronous reset overrides the enable (`$sdffe`), when the reset is. The duty
is the bank's loads over the cycles of its clock over the whole workload run, from
time 0 to `$finish`. A flop on a clock behind a clock gate (rlm_clkgate or a kit
`*lgcp` cell) counts its loads at its gated clock against the cycles of the clock
ahead of the gate, which must not stay still; the gated clock may. A bank without an
enable loads at each edge of its own clock. Enables are named by an expression of
the RTL's signals where the netlist gives one, with the source line of the nearest
cell; words of an array are named by their index (`queue_data[2]`).

The SRAM select duty is the fraction of the port clock's cycles with
`BIST_EN ? BIST_MEN : MEN` high at the edge, per macro port.

Every failure ends with a line `enable-duty: ...` and `ENABLE-DUTY FAIL`, exit 1.
