.. ------------------------------------------------------------------
.. integration.rst
.. Integration notes of the rlm hard macro
.. ------------------------------------------------------------------

==============================
Hengelo-RLM integration notes
==============================

1 Block
=======

``rlm`` is delivered as one flat hard macro on IHP SG13G2 with eight kit SRAMs
inside. Its signals use Metal1 to Metal5, its supply pins are TopMetal1 straps, and it
draws nothing on TopMetal2, which is left to the chip's supply straps. The south-east
corner of the outline is a keep-out for the chip's fuse bank (specification, section
14). Ports and registers are specified in *Hengelo-RLM interface*, the function in
*Hengelo-RLM radio link monitor*, and the test structures in *Hengelo-RLM test
notes*.

Every figure below names the run that it comes from. The runs are recorded in
``runs/``. Run 30, release 1.6, is the layout of run 29 (``runs/run29.rst``) with
two register clock pins moved by the stage ``eco_pins`` after the timing ECO
(``runs/run30.rst``, commit c7ce84e), whose sign-off ran on commit 046c1c9. Run 29
is the routed layout of commit ab63601, built by ``make signoff`` from a clean
checkout with an empty build folder. Its first attempt stopped in global routing
(DPL-0033), and ``make signoff`` was then started again in the same checkout after
commit 3ba176c, which changes the flow alone, so every stage from synthesis to the
clock tree was kept. The sign-off of run 29 failed its ``clocks`` check on five
clock pins at 309.1 ps, which run 30 mends. Run 30 moves no cell and changes two
clock nets, so the figures of the floorplan, pins, straps, spares and scan chains
below were read on run 29 and not again on run 30. The clock report, the arrivals of
the sign-off's ``clocks`` check, the power and the IR drop were read again on run 30
and are run 29's to the digits given. Run 28, release 1.5, is the routed layout of
commit f01c490 (``runs/run28.rst``), whose sign-off ran on commit 835e280. Run 26,
release 1.4, is that of commit 3a107b3 (``runs/run26.rst``), and run 23, release
1.3, that of commit 6b027c9 (``runs/run23.rst``).

Release 1.6 changes the register file (``rtl/rlm_regs.sv``). The apply after an apb
reset loads the defaults rather than the staged registers, and an apply stays in
flight until ingest's busy level reads free. The change adds one flop
(``u_regs/apply_default``). In the flow, ``flow/firm_cells.tcl`` hands a fixed cell
that repair has left overlapping a fixed neighbour to the legalizer, in the repair of
global routing and in each round of the timing ECO, and the stage ``eco_pins``
(``flow/eco_pins.tcl``) moves two clock pins after the timing ECO. No script of the floorplan, pin,
grid or spare stages changed. Release 1.5 changed the tree stage of the flow and the
RTL for review item DR-49, which added nine flops (three busy levels and their
synchronizers). A figure given for run 23 was read on run 23 and not read again on
run 28, run 29 or run 30. The hand-off views were written and compared
on run 30 (section 7.5). Other figures of the hand-off views (sections 4 and 9) are
run 28's and were not read again.

Since release 1.1 (run 16, ``runs/run16.rst``), banks that are idle most of the time
are clocked through 173 functional clock gates (specification, section 11.5), the
clock trees are sized to their loads (specification, section 11.4), the stages of
each synchronizer are placed together, and a timing ECO mends the trees after routing
with copies of tree buffers and pads. Since release 1.2 (run 20, ``runs/run20.rst``)
the core also holds the spare groups of section 8. The outline follows the
synthesized cell area and the area reserved for the spare groups at the floorplan's
starting utilization, with the core's height rounded up to whole rows and its width
to whole sites. Synthesis gives 69,322 cells in run 29 (run 28: 69,142, run 16:
83,707), and the synthesized cell area at the floorplan is 1,059,308 um2 (run 28:
1,058,189 um2). That growth stays within the rounding, so the outline of run 29 is
that of run 28, and the utilization at the floorplan is 53.78 % (run 28: 53.74 %).
The outline is 4.80 um wider and 3.78 um higher than release 1.4's, and its die is
3,108,002 um2 against 3,093,000 um2 in run 26. It is 28.32 um narrower and 22.68 um
lower than run 16's and 33.12 um wider and 26.46 um higher than run 20's. The
outline, the pin centres, the abstract's rectangles and the straps below were read
again on run 29's DEF and LEF and are unchanged from run 28.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is given in the table below. Coordinates are in um from the lower left
corner of the macro. Every row was read again on run 29 and is unchanged from run 28.

==========================  ===============================================  =====
Item                        Value                                            Run
==========================  ===============================================  =====
Macro size                  1967.04 x 1580.04 um                             29
Core                        1946.88 x 1557.36 um at (10.08, 11.34)           29
Keep-out                    x 1756.96 to 1967.04, y 0 to 211.34              29
Signal pin layers           Metal2 (north, south), Metal3 (west)             29
Supply pins                 VDD and VSS, TopMetal1                           29
Layers free over the block  TopMetal2                                        29
==========================  ===============================================  =====

The keep-out is the specification's 200 x 200 um square at the south-east corner of
the core, carried out to the die edge through the core margin.

2.2 Signal pins
---------------

Each pin is a 0.24 x 1.0 um rectangle on Metal2 at the north and south edges, and a
1.0 x 0.24 um rectangle on Metal3 at the west edge. The pins stand on the routing
tracks of their layer near the pitch of the settings (``flow/settings.tcl``), so
adjacent pins are 4.62 to 5.04 um apart on the north and south edges (pitch 4.8 um)
and 3.84 to 4.32 um apart on the west edge (pitch 4.2 um) in run 29. The pins are
given in the table below by interface, with the range of their centres along the
edge. A bus is laid out with its highest bit first, at the low end of the range. The
spacings and the centres were read again on run 29 and are unchanged from run 28.

=====================  ========================================  =====  ==================  =====
Interface              Ports, in order along the edge            Edge   Centres (um)        Run
=====================  ========================================  =====  ==================  =====
Element input          elem_valid, elem_ready,                   west   y 434.40 to 640.32  29
                       elem_symbol[7:0], elem_subcarrier[7:0],
                       elem_data[31:0]
rx clock and reset     rx_clk, rst_rx_n                          north  x 39.90 to 44.52    29
APB                    apb_psel, apb_penable, apb_pwrite,        north  x 988.68 to         29
                       apb_paddr[11:0], apb_pwdata[31:0],               1372.98
                       apb_prdata[31:0], apb_pready,
                       apb_pslverr
Clocks and resets      rst_apb_n, apb_clk, scan_clk, dsp_clk,    north  x 1377.60 to        29
                       rst_dsp_n                                        1396.92
Indication output      ind_valid, ind_ready, ind_data[63:0]      north  x 1401.54 to        29
                                                                        1713.60
Scan, test and BIST    scan_se, scan_si[7:0], scan_so[7:0],      south  x 863.94 to 969.78  29
                       test_mode, test_occ_sel, test_occ_done,
                       bist_start, bist_done, bist_fail
=====================  ========================================  =====  ==================  =====

dsp_clk stands over the gap between the middle rows of macros, where its clock
controller and the trunk of its tree are, and rx_clk at the west end, above ingest.

2.3 Abstract and keep-out
-------------------------

The abstract (``rlm.lef``) holds the pins, an OVERLAP outline and one obstruction per
layer. The OVERLAP outline and the obstruction of each layer from Metal1 to TopMetal1
are the same two rectangles, which cover the whole outline but the keep-out, as the
table below gives for run 29. The rectangles were read again on run 29 and are
unchanged from run 28.

=================================  ===================================================
Rectangle (um)                     Covers
=================================  ===================================================
(0, 0) to (1756.96, 211.34)        the south strip west of the keep-out
(0, 211.34) to (1967.04, 1580.04)  the rest of the outline above the keep-out
=================================  ===================================================

The keep-out holds no obstruction and no pin on any layer. Because the OVERLAP
outline leaves it out, placement tools take the block's outline without the keep-out,
and a fuse bank placed there does not overlap the block.

The chip may place the fuse bank in the keep-out and route there on every layer. The
block places no cell and no supply wire there and holds a routing blockage on every
metal layer over it (``check-floorplan`` on the placed database of run 29), and its
abstract has no shape there (section 7.2). Over the rest of the block the chip may
draw only on TopMetal2, which the block leaves free, and it connects to the supply
pins from there.

3 Supply
========

VDD and VSS are vertical TopMetal1 straps, 5.0 um wide, each net at a pitch of
50.4 um and the two nets in turn, 25.2 um apart. The straps run the full height of
the block, but for the eight with centres from x = 1761.48 um east, which start at
y = 212.98 um, above the keep-out. The straps are given in the table below, read
again on run 29 and unchanged from run 28.

=====  ======  ======================  =============================  =====
Net    Straps  Centres, x (um)         Height (um)                    Run
=====  ======  ======================  =============================  =====
VDD    38      47.88 to 1912.68        0 to 1580.04, the 4 east       29
                                       straps from 212.98
VSS    39      22.68 to 1937.88        0 to 1580.04, the 4 east       29
                                       straps from 212.98
=====  ======  ======================  =============================  =====

The chip's supply straps are assumed to be horizontal on TopMetal2 at a pitch of
100 um, VDD and VSS in turn, the first VDD strap 50 um above the lower edge of the
block (``chip_strap_pitch`` and ``chip_strap_offset`` of ``flow/settings.tcl``).
VDD straps then lie at y = 50, 250, ... 1450 um and VSS straps at y = 150, 350, ...
1550 um, and each must be joined by TopVia2 to every TopMetal1 pin of its own net
that it crosses. The static IR drop was judged with the supply fed at those
crossings alone, as the table below gives. A wider strap pitch on the chip is not
covered by this result.

=============================  ===================  ===================  ==========
Item                           VDD                  VSS                  Run
=============================  ===================  ===================  ==========
Feed points (strap crossings)  300                  308                  29
Static drop, workload          0.031 % (0.375 mV)   0.029 % (0.353 mV)   29
Limit of the block             3 % of the supply    3 % of the supply
=============================  ===================  ===================  ==========

The drop comes from the sign-off's ``power`` and ``ir`` checks on the workload at
the typical corner, in the sign-offs of runs 29 and 30, where the block drew
29.19 mW (run 28: 30.05 mW), against 97.63 mW in release 1.1 (run 16). The feed points were read again
on run 29 and are unchanged from run 28. The block takes 0.03 % of the 3 % budget, so
the rest is left to the chip's grid down to the crossings.

4 Clocks
========

The four clocks are asynchronous to one another and enter on their own ports. Each
fast clock passes a clock controller (``u_clkctl_dsp``, ``u_clkctl_rx``) and the apb
clock a root mux (``u_clkmux_apb``) before its tree. Below the roots, banks that are
idle most of the time are clocked through functional clock gates (specification,
section 11.5). The timing ECO mends the trees on extractions of the routed layout,
with copies of tree buffers beside their far sinks and pads on early register groups
(specification, section 11.4). The trees after the ECO are given in the table below,
from the clock report on the final database of run 30 (extracted, slow corner),
which gives run 29's rows to the digit.
Insertion is the latest arrival at a flop or SRAM clock pin from the port, through
any functional gate, and skew the spread between earliest and latest. Gated sinks
are those behind a functional gate.

=========  =====  =====  ======  =====  =========  =========  =========  =========  =====
Clock      Mode   Sinks  Gated   Gates  Root (ns)  Earliest   Insertion  Skew (ns)  Run
                         sinks                     (ns)       (ns)
=========  =====  =====  ======  =====  =========  =========  =========  =========  =====
dsp_clk    func   8055   5530    140    0.574      2.009      2.477      0.468      29
rx_clk     func   1431   1227    27     0.833      2.024      2.433      0.409      29
apb_clk    func   359    262     6      0.472      1.665      2.096      0.431      29
scan_clk   shift  9845   7019    173    --         1.982      2.450      0.468      29
=========  =====  =====  ======  =====  =========  =========  =========  =========  =====

The limits are 2.7 ns of insertion and 0.6 ns of skew per domain. In shift, scan_clk
reaches the three trees with 0.468 ns of skew between them, within the limit. Within
each tree the skew in shift is the same as in func. The clock pin of each SRAM is on
the leaf net of the earliest register that writes it, within 200 um of the pin, so
that the SRAM is clocked no later than its write data (``flow/cts.tcl``).

The port budgets of section 6 count from the mean clock arrival at the registers of
each interface. The mean arrivals and the spread of the port registers around them
are given in the table below, from the sign-off's ``clocks`` check of run 30, which
gives run 29's figures to the digit. No register clock pin exceeds the 150 ps limit
at the typical corner in run 30, the worst being 108.31 ps at
``u_interp/coef_addr[0]`` (run 29: 309.1 ps at ``u_regs/u_dsp_agent/ctbl_wdata[27]``,
five pins over).

=========  =====  ===============  =============  ==============  =====================  =====
Clock      Mode   Slow (ns)        Typical (ns)   Fast (ns)       Farthest, slow (ns)    Run
=========  =====  ===============  =============  ==============  =====================  =====
dsp_clk    func   2.179            1.399          0.946           0.155 (58 registers)   29
rx_clk     func   2.128            1.343          0.896           0.062 (102 registers)  29
apb_clk    func   1.866            1.181          0.787           0.221 (319 registers)  29
scan_clk   shift  2.148            1.375          0.928           0.200 (16 registers)   29
=========  =====  ===============  =============  ==============  =====================  =====

In the timing views each clock pin carries its insertion delay as a minimum and a
maximum clock tree path. The minimum of dsp_clk and rx_clk (0.143 and 0.401 ns at the
slow corner in the func views of run 28, against 0.142 and 0.429 ns in run 26) is
that of the controllers' own flops, which the fast clocks reach ahead of the capture
gate. These figures were not read again on runs 29 and 30.

5 Resets
========

Each domain has an active-low reset port: ``rst_dsp_n``, ``rst_rx_n`` and
``rst_apb_n``. A reset is asserted asynchronously and released through a two-flop
synchronizer, and a second synchronizer asserts and releases it on clock edges for
the flops that drive SRAM pins or are read across domains (specification, section
11.2). That second synchronizer acts only on clock edges, so the domain's clock must
run while its reset is low, for at least two edges. In test mode the port acts on
the flops directly.

At power-up all three resets are held low together with the clocks running, then
released in the order rx, dsp, apb. The apb domain leaves reset last so that no
configuration apply is pending when the first element arrives (*Hengelo-RLM
verification plan*, section 1.2). What a reset of one domain alone does is given in
the table below (specification, section 11.2).

=========  ====================================================================
Reset      Effect
=========  ====================================================================
rx         Ingest returns to its initial state and its configuration to the
           defaults. Both sides of the crossing buffer are flushed, the dsp
           units become unsynchronized, and ``elem_ready`` is low. At the
           release the register file applies the configuration again, and
           ingest starts a window at the next symbol 0. With the apb domain out
           of reset, that apply reaches ingest before ``elem_ready`` rises.
dsp        The dsp units and the read side of the buffer return to their initial
           state, the write side is flushed, ``ind_valid`` is low, and APB
           accesses that need the dsp domain end with PSLVERR. The tables keep
           their contents unless the reset stops a memory test.
apb        The register file returns to its defaults and applies them, to be
           taken at ingest's next take point. Ingest and the dsp units run on.
=========  ====================================================================

No port accepts a transfer while the logic behind it is in reset. The power-up order
and a reset of each domain alone in mid-traffic (bench cases rst_rx, rst_dsp and
rst_apb) pass on the final netlist of run 29 in the sign-off's gate simulation, from
four initial states each, as they did on run 28's, run 26's and run 23's. In run 29
the rst_apb case also holds the checks of staged writes after an apb reset and after
an apply (*Hengelo-RLM verification plan*, section 3.13).

6 Port timing
=============

Every port is timed with an sg13g2_buf_2 driving it and a load of 20 fF
(``signoff/rlm.limits.toml``). The budgets of the synchronous interfaces are given in
the table below. They count from the mean clock arrival at the interface's registers
(section 4). An input may change up to the maximum after that arrival and must be
held until the minimum, and an output is valid by the period less its maximum and
does not change before the arrival.

=================  ===============================  ========================  ========  ==========  ==========  ==============
Interface          Inputs                           Outputs                   Clock     Input max,  Output      Modes timed
                                                                                        min (ns)    max, min
                                                                                                    (ns)
=================  ===============================  ========================  ========  ==========  ==========  ==============
Element input      elem_valid, elem_data,           elem_ready                rx_clk    7.3, 0.0    6.5, 0.0    func, capture
                   elem_symbol, elem_subcarrier
Indication output  ind_ready                        ind_valid, ind_data       dsp_clk   4.3, 0.0    4.8, 0.0    func, capture
APB                apb_psel, apb_penable,           apb_prdata, apb_pready,   apb_clk   12.5, 0.0   12.5, 0.0   func
                   apb_pwrite, apb_paddr,           apb_pslverr
                   apb_pwdata
Scan               scan_si                          scan_so                   scan_clk  16.0, 0.0   16.0, 0.0   shift
=================  ===============================  ========================  ========  ==========  ==========  ==============

In a mode where an interface is not operated, its ports are bounded as asynchronous
by one period of their clock (elements 16.276 ns, indications 8.695 ns, APB 25.0 ns,
scan 40.0 ns) and hold is not checked. The other ports are bounded in every mode as
the table below gives (``constraints/rlm_common.sdc``).

=========================================  ==========  ===============================
Ports                                      Bound (ns)  Reason
=========================================  ==========  ===============================
rst_dsp_n                                  8.695       released through a synchronizer
rst_rx_n                                   16.276      released through a synchronizer
rst_apb_n                                  25.0        released through a synchronizer
bist_start, test_occ_sel                   8.695       synchronized, or static in a
                                                       pattern
test_occ_done, bist_done, bist_fail (out)  8.695       read by the tester after they
                                                       settle
=========================================  ==========  ===============================

``test_mode`` is static in every mode, and ``scan_se`` is static in the sign-off's
modes. Its use in the capture handshake is described in the test notes.

7 Hand-off views
================

7.1 Views and corners
---------------------

``make handoff`` writes the views of the table below from the final database into
``FLOW_OUT/handoff``. Each view is checked before it is published, and a step stops
when its input is missing or empty. ``make handoff`` ends by listing the 20 views and
fails if one is missing or empty.

===================================  ==================================  ===============================
View                                 Contents                            Check before publishing
===================================  ==================================  ===============================
rlm.gds                              layout, one top cell rlm            exactly one top cell, rlm
rlm.lef                              abstract, pins and obstructions     ``scripts/check_lef.tcl``
rlm.v                                gate netlist without supply pins,   no supply pin, every macro of
                                     SRAMs under their kit names         the DEF named
rlm_slow.spef, rlm_fast.spef         parasitics of the routed nets       database routed, nets in the
                                                                         SPEF
rlm_func.sdc, rlm_shift.sdc,         constraints of each mode as plain   written, not empty
rlm_capture.sdc                      SDC, at the slow corner
rlm_MODE_CORNER_late.lib (6)         timing view of cell rlm for max     ``scripts/check_liberty.tcl``
                                     (late) analysis
rlm_MODE_CORNER_early.lib (6)        timing view of cell rlm for min     ``scripts/check_liberty.tcl``
                                     (early) analysis
===================================  ==================================  ===============================

The views are written at two corners, given in the table below. The platform's
extraction rules hold one nominal RC model, so the SPEF of each corner scales the
capacitance as the sign-off extraction does, and resistance is nominal. The typical
corner, which the sign-off uses for power and clock slew, has no view.

======  ============================  ===============================  =================
Corner  Standard cells                SRAMs                            SPEF capacitance
======  ============================  ===============================  =================
slow    sg13g2_stdcell_slow_1p08V     RM_IHPSG13_*_slow_1p08V_125C     1.12 x nominal
        _125C
fast    sg13g2_stdcell_fast_1p32V     RM_IHPSG13_*_fast_1p32V_m55C     0.88 x nominal
        _m40C
======  ============================  ===============================  =================

The flow's SPEF and the sign-off's SPEF of run 23 hold the same 86,969 nets. The
sign-off writes nominal values under a scaled capacitance unit, while the flow scales
the values, and the total capacitances of the 85,292 nets matched by name agree
within 1e-5 of their value at both corners, which is the rounding of the files.

The late and early views of a mode and corner hold the same pins, capacitances,
transition tables and arcs. They differ only in the delay tables of the
clock-to-output and combinational arcs, which give the latest delay in the late view
and the earliest in the early view. The setup, hold and clock tree path arcs are the
same in both. The views list VDD and VSS as plain input pins of zero capacitance,
without pg_pin groups.

7.2 Checks of the abstract and the timing views
-----------------------------------------------

The abstract check reads ``rlm.lef`` after the kit's technology LEF and holds it to
the netlist (``final.v``), the DEF (``final.def``) and ``flow/settings.tcl``. It
fails when:

* A signal port of the netlist or a supply port of the DEF has no pin, a pin has no
  port, or a direction differs.
* A signal pin is off the edge or the layer that ``pin_sides`` and ``pin_layers``
  give it, or a supply pin has a shape off TopMetal1.
* The obstructions of a layer from Metal1 to TopMetal1 leave any part of the outline
  outside the keep-out uncovered.
* A pin or an obstruction of any layer enters the keep-out, or any shape lies on
  TopMetal2.

The check of a timing view reads it with ``read_liberty`` in a session of its own and
fails when it does not parse, holds no single cell rlm, lacks a port of the netlist
or has one of another direction, or lacks an arc that the mode times. These are the
setup and hold of every input and the clock-to-output arc of every output of the
mode's timed interfaces (section 6), and the insertion delay of each clock of the
mode. The byte address bits ``apb_paddr[1:0]`` reach no register, and
``ind_data[60]``, which carries the record's zero bit 60 (specification, section
8.4), is tied low by synthesis, so none of the three has an arc. The raw view of
section 7.3 and both published views of each mode and corner are checked.

``make handoff-bad`` shows that both checks refuse a bad input. An abstract with a
Metal4 obstruction in the keep-out, one with dsp_clk on Metal3, a late view without
elem_valid and a late view without the arcs of elem_data[0] are each refused (cases
in ``tests/cases/handoff/``), and the figures step of section 7.5 refuses the last of
them because it lacks arcs of the raw view.

7.3 Derates in the timing views
-------------------------------

The timing views carry the block's on-chip variation. Each is made in three steps for
its mode and corner:

1. write_timing_model writes a raw view from the flow's SPEF and the committed SDC
   without the ports' driving cell. It gives the pins, capacitances, templates,
   transition tables and the list of arcs, but no derate. In the same session the
   SDC's driving cells are applied again, and the flat figure of every arc is taken
   with the SDC's 5 % derates (``set_timing_derate -early 0.95``, ``-late 1.05``).
2. The raw view is timed on an instance of rlm under a wrapper with the SDC's drivers
   (sg13g2_buf_2) and loads, and the same figures are taken.
3. Each value of the published views is the raw value plus the flat figure less the
   raw view's figure, point by point, so that the view timed under the SDC's drivers
   gives the derated flat figure (``scripts/derate_views.py``).

The figures are those of the table below, in the flat timing with the SDC's drivers,
loads and derates and without its clock uncertainty. Clock-to-output and
combinational figures are taken at every load of the arc's table, at the middle of
each interval and at 20 fF. Where the linear interpolation between two points is
optimistic at a load in between, both points are moved by that amount towards
pessimism, and each value is rounded towards pessimism with a guard of 0.0001 ns.

=====================  ======================================================  ===========
Arc                    Flat figure (rise and fall of the data or the output)   Views
=====================  ======================================================  ===========
Setup                  largest of late data delay from the port, plus the      late, early
                       setup time, less the early clock delay to the register
Hold                   largest of late clock delay to the register, plus the   late, early
                       hold time, less the early data delay from the port
Clock-to-output        latest arrival at the port from the clock port          late
                       earliest arrival at the port from the clock port        early
Combinational          latest and earliest delay from port to port             late, early
(test_occ_sel to
test_occ_done)
Clock tree path        latest (max) and earliest (min) clock arrival at the    late, early
                       registers, from the latency report
=====================  ======================================================  ===========

Each arc therefore carries the block's 5 % early and late derate on its own cells
and wires, both in the data path and in the block's clock tree. The arcs also carry
the SDC's port environment (a buf_2 on every input, the clock ports too, and 20 fF
on every output), because the figures are taken under it. They carry no clock
uncertainty (the SDC's setup uncertainty of 3 % of the period and hold uncertainty
of 0.050 ns), which the chip sets on its own clocks. A path from a chip register to
an rlm register has no common clock path inside the views, so the chip's CRPR
credit ends at the clock pin of rlm.

7.4 Use on the chip
-------------------

The chip reads the late view for max analysis and the early view for min analysis of
the same mode and corner, and sets a derate of 1.0 on the rlm instance for cell
delays and for cell checks, one command for each, for example in OpenSTA::

    read_liberty -max rlm_func_slow_late.lib
    read_liberty -min rlm_func_slow_early.lib
    set_timing_derate -early -cell_delay 1.0 [get_cells u_rlm]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_rlm]
    set_timing_derate -early -cell_check 1.0 [get_cells u_rlm]
    set_timing_derate -late -cell_check 1.0 [get_cells u_rlm]

Other tools read the pair with their own min and max library commands. The block's
derate is already in the arcs of rlm, so the chip applies its own derate to its own
cells and nets, its wires to the pins of rlm and its clock tree up to rlm's clock
pins among them, and to none of rlm's arcs. Nothing is then counted twice and nothing
is left out. A flow that reads one library per corner must read the pair as two
corners, the late view timed for setup only and the early view for hold only. The
late view alone is optimistic for hold by the spread between the latest and the
earliest clock-to-output, more than 2.2 ns on elem_ready at the slow corner in run
23's comparison of section 7.5.

A chip that derates rlm's delay arcs again with 5 % scales each clock-to-output arc a
second time, which adds 5 % of the arc. At the slow corner that is up to 0.29 ns on
the late side (elem_ready in shift, 5.813 ns in run 23) and up to 0.17 ns on the
early side (scan_so[7] in shift, 3.319 ns in run 23). This is pessimistic and only
gives margin away. A check derate (``-cell_check``) on rlm moves its setup and hold
arcs the other way: ``-late 1.05`` makes a negative setup requirement more negative
and ``-early 0.95`` makes a positive hold requirement smaller, so it is optimistic,
and the override of the last two commands is required.

The clock tree path arcs give the earliest and the latest clock arrival at rlm's
registers, with the derates, for reporting and for tools that need an insertion
range. The chip balances its tree to the mean arrival at the interface registers of
section 4, from which the port budgets of section 6 count, and not to either arc.

7.5 Views against the sign-off timing
-------------------------------------

``make handoff-compare`` times every arc of every published view against the flat
timing of the same database as the sign-off times it. The flat side reads the
sign-off's SPEF of the corner and the committed SDC, and takes no figure unless the
session gives the sign-off's worst setup and hold slack. It takes every arc of the
raw view (all bits, all kinds of arc, rise and fall, late and early) at the SDC's
buf_2 drivers and 20 fF loads, with the SDC's derates and again without them. The
view side reads the late and early views of the mode and corner with ``read_liberty
-max`` and ``-min`` on an instance of rlm under a wrapper, and fails when a view lacks
an arc of the raw view or holds one more. The comparison fails when a figure or a
line is missing or unparsed, and when an arc of a view is more optimistic than the
flat timing with derates by more than the tolerance of 0.002 ns (``COMPARE_TOLERANCE``
in ``flow/handoff.mk``). It also fails when an arc is more pessimistic than the 5 %
derates explain, that is, when its margin over the flat timing passes the derates'
own share of the figure (the flat timing less the flat timing without derates) by
more than the same tolerance. The table goes to
``FLOW_OUT/handoff_compare/arcs.txt``.

In run 29, ``make handoff`` inside ``make signoff`` was stopped while it wrote the
raw views of the capture mode, and its comparison did not run. On run 30's database
(release 1.6) ``make handoff handoff-compare`` inside ``make signoff`` passed::

    Figures compared     4684 (4684 arc tables)
    Largest optimism     0.000 ns, func slow apb_pwdata[19] from apb_clk hold_rising
    Largest pessimism    +0.024 ns, shift slow apb_prdata[5] from scan_clk rising_edge
    COMPARE PASS: 4684 figures of 4684 arc tables within 0.002 ns

The margins of the table and the paragraph after it were not read again on run 30.
The result on run 28's database, from ``make handoff handoff-compare`` inside ``make
signoff``, is given in the table below. The margin is the view less the flat figure,
signed so that a negative margin is optimistic.

=====================================================  ===============================================
Item                                                   Result
=====================================================  ===============================================
Figures compared                                       4,684 in 12 views (every arc table, rise and
                                                       fall, late and early)
Largest optimism against the flat timing               0.000 ns (setup of apb_paddr[11], func, fast)
Largest pessimism against the flat timing              +0.023 ns (late clock-to-output of
                                                       apb_prdata[5] from scan_clk, shift, slow)
Margins against the flat timing without derates        +0.004 to +0.398 ns
Arcs optimistic by more than 0.002 ns                  none
=====================================================  ===============================================

The pessimism against the flat timing comes from the interpolation guard of section
7.3, which moves the table points of the clock-to-output arcs towards pessimism. The
margins against the flat timing without derates are what the derate explains. The
largest, +0.398 ns, is the setup of apb_paddr[10] against scan_clk at the slow corner
in shift, whose data path is the longest of the ports. No arc of run 28 was more
pessimistic than the derates explain, and the largest margin beyond the derates'
share was -0.004 ns, on the early minimum clock tree path of dsp_clk at the fast
corner in func.

``make handoff-compare-bad`` runs the same comparison on the raw views, which come
from the generator of release 1.2 and carry no derate, and must see it fail with
elem_ready's late clock-to-output at the slow corner among the optimistic arcs. On
run 28's database it failed with 2,332 optimistic arcs, as on run 26's (run 23:
2,335). elem_ready's late clock-to-output was optimistic by 0.283 ns, and the largest
optimism was 2.058 ns, on the early clock-to-output of elem_ready, since a raw view
gives the latest delay for min analysis as well. Six arcs of the raw views, the early
minimum clock tree path of dsp_clk in each mode at both corners, were also more
pessimistic than the derates explain, by up to 0.026 ns.

The second case of ``make handoff-compare-bad`` writes the raw func view of the fast
corner from a session that holds both corners, where write_timing_model takes the
corner as its scene (``write_timing_model -scene fast``), and compares it together
with the published views of the other modes and corners. Such a view carries delays
near the slow corner's, so its early clock-to-output of elem_ready must come out
optimistic by more than 0.2 ns. On run 28's database it was optimistic by 4.018 ns
(run 26: 3.790 ns). ``make signoff`` runs both targets after the sign-off.

In run 23, inside ``make signoff`` and at two threads for each session, ``make
handoff`` took 657 s and ``make handoff-compare`` 382 s after it. ``make
handoff-compare-bad`` took 71 s, of which 56 s wrote the view with both corners
loaded. In run 28, by the times of their logs, ``make handoff`` took about 1,245 s,
partly beside the sign-off run, ``make handoff-compare`` 678 s and ``make
handoff-compare-bad`` 118 s, of which 87 s wrote the view with both corners loaded.

8 Spare cells
=============

The block holds spare groups for metal-only changes after the base layers are frozen
(specification, section 14.2). The groups and their cells are given in the table
below, from run 29's placement and floorplan check. The group grid, the cells and
their count were read again on run 29 and are unchanged from run 28.

================================  ==============================================  =====
Item                              Value                                           Run
================================  ==============================================  =====
Groups                            113, on a 12 x 10 grid of 162.2 x 155.7 um      29
Cells per group                   2 sdfrbpq_1, 1 slgcp_1, 2 mux2_1, 2 nand2_1,    29
                                  2 nor2_1, 1 and2_1, 1 or2_1, 2 xor2_1,
                                  1 xnor2_1, 1 a21oi_1, 1 o21ai_1, 2 inv_1,
                                  1 buf_2, 1 dlygate4sd3_1, 1 antennanp,
                                  6 tielo
Spare cells                       3,051 (2,373 without the tie cells)             29
Largest distance to a group       166.4 um, limit 175 um (run 28: 166.8 um)       29
holding each kind
================================  ==============================================  =====

Each cell is named ``spare_<group>_<kind>_<index>``, where the group is the row and
column of its grid tile (``spare_r03c05_nand2_0``), and each tie net
``spare_<group>_tie_<index>``. A ``[frozen]`` table of a later change names them all
as ``spare_*``. The groups are placed at the centres of the grid's tiles, or at the
nearest rows where a tile's centre falls on a macro, its halo, a channel or the
keep-out, and they are held in place from the placement on.

Every input of a spare is tied low by a tie cell of its group and every output is
open. To take a spare, a change disconnects its inputs from the tie net in metal and
routes the new nets to its pins on the unchanged base layers. A tie cell whose last
load has been taken stays in place. A spare register also needs a clock from a leaf
net of its domain's tree that has room for one more load, its reset net and a link
of a scan chain of its domain. A spare clock gate takes its clock from the domain's
tree in the same way, and its test pin from ``scan_se``. The change's own sign-off
then judges the skew, insertion and slack of the changed paths, and its hand-off
views are written again.

9 Open items
============

The item of the table below concerned integration at run 20 and is closed. Its
figures are run 28's and were not read again on runs 29 and 30 (section 7.5).

=====================================================  ==========================================
Item                                                   State
=====================================================  ==========================================
Timing views without on-chip variation                 closed: the late and early views are
                                                       optimistic against the sign-off by at
                                                       most 0.000 ns, tolerance 0.002 ns
                                                       (run 28's database, ``make handoff
                                                       handoff-compare``), against 0.283 ns
                                                       for views made as release 1.2's were
=====================================================  ==========================================
