# RTL against netlist equivalence

## 1. Method

The check proves, for one kept module of the hierarchical synthesized netlist at a time, that
the netlist gives the outputs of the RTL for every input sequence after reset. It is built from
yosys's documented passes and ABC as shipped with yosys (yosys-abc), and stands in for the
sign-off's rtl check where that check cannot decide. The RTL side (gold) is elaborated by
read_slang with the options of the flow and brought through proc, fsm, the memory passes and
booth, as synthesis does. The netlist side (gate) is read on the kit's functional Verilog cell
models. Both sides are flattened below the module.

A register that both sides name alike is cut. Its state becomes an input that both sides share,
and its next state and clock become points to compare, beside the output ports of the module.
Each point whose cone holds no register is proved in three steps. ABC's SAT sweep (&fraig) with a
low conflict limit proves most of them. A point that it leaves and whose two sides depend on at
most 30 inputs is simulated on all values of those inputs (exhaust.py), which proves the
multipliers whose netlist form differs from the RTL's. ABC's combinational checker (&cec) takes
the rest together.

The registers without a partner of their name stay registers, and both sides start them in the
reset state, or at zero where they have no reset. The points that they reach, and the points
that &cec did not prove, go to ABC's sequential sweep (scorr), which pairs those registers by
induction from that state whatever their names or codes, and then to its SAT sweep. A point
counts as proved only when one of these steps proves it.

The check runs in rounds. A cut register whose next state is left unproven, and every cut
register that feeds an unproven point, are kept as registers in the next round, so that
registers which synthesis merged, cloned or recoded are paired by the sequential sweep. The
rounds end after the fourth, or when more than 400 registers would be kept, which no renaming by
synthesis explains. A point then left unproven fails the module, and so do a tool error and a
time-out.

## 2. Preparation of the two sides

The steps below make the two sides readable and their names and forms meet. None of them
changes a function.

| Step | Side | Reason |
|---|---|---|
| cells.sed | gate | The kit models carry specify blocks and unnamed primitive instances, which yosys does not read. |
| udp_models.v | gate | The kit's sequential and mux primitives are tables, which yosys does not read, so they are written as modules with the same function. |
| set_flops.py | gate | A register that presets to one is kept inverted in a reset flop with an unnamed output. It is replaced by a flop of udp_models.v that stores the true value and presets to one, between two inverters, and its output gets the register's name. |
| fsm | gold | State registers are named after yosys's new code where synthesis recodes, so the RTL goes through the same pass. |
| wreduce, alumacc | gold | Arithmetic goes through the coarse passes of the flow's first synthesis run before the Booth pass, so that each multiplier has the netlist's size and form. |
| memory -nowiden | gold | Memories are formed module by module, as in the flow's first synthesis run, and arrays keep one register per element, as in the netlist. |
| undefined.v, xprop | gold | X values left after the folding of mux inputs, such as a read past the end of an array, are held in $anyseq cells through the RTL passes, made X again by undefined.v and tracked by xprop. The miter (miter_module.py) takes any netlist value where the RTL's is X. |
| cell separator | gate | Cell models are flattened with a bar as separator and their inner names hidden, so that the netlist's names of generate blocks, which hold dots, stay visible. |
| names.py | both | A net with several names keeps, where it can, a name that the other side also has. |
| reset_state.py | both | Each register with an asynchronous reset gets its reset value as initial value. |
| adff2dff.v, sync_reset.v | both | Asynchronous resets are compared as synchronous ones, so that each register is one state bit. |
| pair_registers.py | both | Registers are cut where both sides have them, and put back as registers otherwise. |
| split_miter.py | miter | The points are split into those without a register in their cone and those for the sequential sweep. |

Kept wrappers of a single kit cell (RTL_EQUIV_BOXES, by default rlm_clkgate and rlm_clkmux)
stay black boxes on both sides. Their output pins are shared inputs and their input pins are
compared.

## 3. Running

The make fragment rtl_equiv.mk gives the targets in the table below.

| Target | Action |
|---|---|
| `make rtl-equiv` | Proves the kept modules of build/flow/rlm/synth.v listed in RTL_EQUIV_INSTANCES. `NETLIST=...` takes another netlist and `RTL_EQUIV_INSTANCES=...` another list of instances. The RTL side runs the SYNTH_CANONICALIZE_TCL script of flow/config.mk as synthesis runs it. `RTL_EQUIV_HOOK=...` names the script that the netlist was made with instead, and `RTL_EQUIV_HOOK=` is given for a netlist made without one, such as run 12's. |
| `make rtl-equiv-bad` | Runs the check on two altered netlists, made by the sed scripts in tests/cases/rtl/, and passes only if each is refused with its altered register among the unproven points. |

The altered netlists are listed in the table below.

| Case | Module | Change |
|---|---|---|
| interf_count_d.sed | u_interf | Queue count bit 0 loads bit 1. |
| combiner_theta_d.sed | u_combiner | NCO phase bit 5 loads bit 6. |

At most three modules run at once (RTL_EQUIV_JOBS), and each stops after 1,800 s
(RTL_EQUIV_TIMEOUT). The results go to build/rtl_equiv/check/summary.txt. The folder of each
instance holds the yosys and ABC logs, the status list of the last round (status.txt), the
unproven points of every round (rounds.txt) and the registers kept uncut (kept.txt).

## 4. Limits

The check compares the netlist with the RTL after yosys's fsm, memory, arithmetic and booth
passes, so a fault of those passes is not found. X inputs of muxes are folded as synthesis folds
them, and registers of the RTL without a reset that hold equal values, or a constant, after their
first load are merged or tied off as synthesis does. Both pick one of the values that the RTL's X
allows. Where an X is left, such as a read past the end of an array, any value of the netlist is
taken.

Cut registers are assumed to start equal on both sides, and registers without a partner start
in their reset state, at zero where they have no reset. Power-up values other than these are
not compared, nor are timing, scan and test modes. Reset values are compared through the
synchronous model of the reset. The sweep steps all registers on one clock. Where the registers
kept uncut sit on more than one clock or edge, yosys's clk2fflogic models the clocks as
inputs. The SRAM macros and the kit cells that the RTL instantiates are black boxes on both
sides.
