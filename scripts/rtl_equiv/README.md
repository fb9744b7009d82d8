# RTL against netlist equivalence

## 1. Method

The check proves, for one kept module of the hierarchical synthesized netlist at a time, that
every register and output of the netlist has the next-state function of the RTL. It is built from
yosys's documented passes and stands in for the sign-off's rtl check where that check cannot
decide. The RTL side (gold) is elaborated by read_slang with the options of the flow and
brought through proc, fsm, the memory passes and booth, as synthesis does. The netlist side
(gate) is read on the kit's functional Verilog cell models. Both sides are flattened below the
module.

Registers and ports are paired by name with equiv_make. equiv_simple then proves each pair from
its combinational cone, with all paired registers as cut points, and equiv_induct proves the rest
by induction over four cycles, which covers registers that synthesis merged or duplicated and so
have no partner of the same name. Any pair left unproven fails the module, and so do a yosys
error and a time-out.

## 2. Preparation of the two sides

The steps below make the names of the two sides meet. None of them changes a function.

| Step | Side | Reason |
|---|---|---|
| cells.sed | gate | The kit models carry specify blocks and unnamed primitive instances, which yosys does not read. |
| udp_models.v | gate | The kit's sequential and mux primitives are tables, which yosys does not read, so they are written as modules with the same function. |
| set_flops.py | gate | A register that presets to one is kept inverted in a reset flop with an unnamed output. The output is routed through two inverters and the net between them gets the register's name. |
| fsm | gold | State registers are named after yosys's new code, so the RTL is recoded by the same pass. |
| names.py | both | A net with several names keeps, where it can, a name that the other side also has. |
| adff2dff.v | both | Asynchronous resets are compared as synchronous ones on both sides, so that a register keeps one state bit. |

## 3. Running

The make fragment rtl_equiv.mk gives the targets in the table below.

| Target | Action |
|---|---|
| `make rtl-equiv` | Proves u_interf, u_regs, u_ingest, u_combiner and u_mapper of build/flow/rlm/synth.v. `NETLIST=...` takes another netlist, `RTL_EQUIV_INSTANCES=...` another list of instances, and `RTL_EQUIV_HOOK=...` the flow's SYNTH_CANONICALIZE_TCL script, which is then applied to the RTL as synthesis applies it. |
| `make rtl-equiv-bad` | Runs the check on u_interf of a netlist altered by tests/cases/rtl/interf_count_d.sed (count[0] loads count[1]) and passes only if count[0] is left unproven. |

At most three modules run at once (RTL_EQUIV_JOBS) and each stops after 3,600 s
(RTL_EQUIV_TIMEOUT). The results go to build/rtl_equiv/check/summary.txt, with the yosys log,
the equivalence module (equiv.il) and the status list of every instance in its own folder.

## 4. Limits

The check compares the netlist with the RTL after yosys's fsm, memory and booth passes, so a
fault of those passes is not found. Registers of the RTL without a reset that hold equal values,
or a constant, after their first load are merged or tied off as synthesis does, which picks one
of the values that their X at power-up allows. It assumes that paired registers start equal, as the sign-off does, and
equiv_induct shows only that the two sides never part once they agree for four cycles. Reset
values are compared through the synchronous model of the reset. Power-up values, timing, scan and
test modes are not compared, and the SRAM macros are black boxes on both sides.
