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
``runs/``. Run 20 is the routed layout of commit 15d8046 (``runs/run20.rst``), built
by ``make signoff`` from a clean checkout. Since release 1.1 (run 16,
``runs/run16.rst``), banks that are idle most of the time are clocked through 173
functional clock gates (specification, section 11.5), the clock trees are sized to
their loads (specification, section 11.4), the stages of each synchronizer are
placed together, and a timing ECO mends the trees after routing with copies of tree
buffers and pads. Synthesis gives 68,796 cells against run 16's 83,707, and the
outline follows the synthesized cell area at the floorplan's starting utilization.
The outline is therefore 61.44 um narrower and 49.14 um lower than run 16's, and
the pin centres, the abstract's rectangles and the straps below were read again on
run 20's DEF and LEF.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is given in the table below. Coordinates are in um from the lower left
corner of the macro.

==========================  ===============================================  =====
Item                        Value                                            Run
==========================  ===============================================  =====
Macro size                  1933.92 x 1553.58 um                             20
Core                        1913.76 x 1530.90 um at (10.08, 11.34)           20
Keep-out                    x 1723.84 to 1933.92, y 0 to 211.34              20
Signal pin layers           Metal2 (north, south), Metal3 (west)             20
Supply pins                 VDD and VSS, TopMetal1                           20
Layers free over the block  TopMetal2                                        20
==========================  ===============================================  =====

The keep-out is the specification's 200 x 200 um square at the south-east corner of
the core, carried out to the die edge through the core margin.

2.2 Signal pins
---------------

Each pin is a 0.24 x 1.0 um rectangle on Metal2 at the north and south edges, and a
1.0 x 0.24 um rectangle on Metal3 at the west edge. The pins stand on the routing
tracks of their layer near the pitch of the settings (``flow/settings.tcl``), so
adjacent pins are 4.62 to 5.04 um apart on the north and south edges (pitch 4.8 um)
and 3.84 to 4.32 um apart on the west edge (pitch 4.2 um) in run 20. The pins are
given in the table below by interface, with the range of their centres along the
edge. A bus is laid out with its highest bit first, at the low end of the range.

=====================  ========================================  =====  ==================  =====
Interface              Ports, in order along the edge            Edge   Centres (um)        Run
=====================  ========================================  =====  ==================  =====
Element input          elem_valid, elem_ready,                   west   y 425.28 to 630.72  20
                       elem_symbol[7:0], elem_subcarrier[7:0],
                       elem_data[31:0]
rx clock and reset     rx_clk, rst_rx_n                          north  x 39.90 to 44.52    20
APB                    apb_psel, apb_penable, apb_pwrite,        north  x 971.88 to         20
                       apb_paddr[11:0], apb_pwdata[31:0],               1356.18
                       apb_prdata[31:0], apb_pready,
                       apb_pslverr
Clocks and resets      rst_apb_n, apb_clk, scan_clk, dsp_clk,    north  x 1360.80 to        20
                       rst_dsp_n                                        1380.12
Indication output      ind_valid, ind_ready, ind_data[63:0]      north  x 1384.74 to        20
                                                                        1696.80
Scan, test and BIST    scan_se, scan_si[7:0], scan_so[7:0],      south  x 847.14 to 952.98  20
                       test_mode, test_occ_sel, test_occ_done,
                       bist_start, bist_done, bist_fail
=====================  ========================================  =====  ==================  =====

dsp_clk stands over the gap between the middle rows of macros, where its clock
controller and the trunk of its tree are, and rx_clk at the west end, above ingest.

2.3 Abstract and keep-out
-------------------------

The abstract (``rlm.lef``) holds the pins, an OVERLAP outline and one obstruction
per layer. The OVERLAP outline and the obstruction of each layer from Metal1 to
TopMetal1 are the same two rectangles, which cover the whole outline but the
keep-out, as the table below gives for run 20.

=================================  ===================================================
Rectangle (um)                     Covers
=================================  ===================================================
(0, 0) to (1723.84, 211.34)        the south strip west of the keep-out
(0, 211.34) to (1933.92, 1553.58)  the rest of the outline above the keep-out
=================================  ===================================================

The keep-out holds no obstruction and no pin on any layer. Because the OVERLAP
outline leaves it out, placement tools take the block's outline without the keep-out,
and a fuse bank placed there does not overlap the block.

The chip may place the fuse bank in the keep-out and route there on every layer. The
block places no cell and no supply wire there and holds a routing blockage on every
metal layer over it (``check-floorplan`` on the placed database of run 20), and its
abstract has no shape there (section 7.2). Over the rest of the block the chip may
draw only on TopMetal2, which the block leaves free, and it connects to the supply
pins from there.

3 Supply
========

VDD and VSS are vertical TopMetal1 straps, 5.0 um wide, each net at a pitch of
50.4 um and the two nets in turn, 25.2 um apart. The straps run the full height of
the block, but for the eight with centres from x = 1736.28 um east, which start at
y = 212.98 um, above the keep-out. The straps are given in the table below.

=====  ======  ======================  =============================  =====
Net    Straps  Centres, x (um)         Height (um)                    Run
=====  ======  ======================  =============================  =====
VDD    38      47.88 to 1912.68        0 to 1553.58, the 4 east       20
                                       straps from 212.98
VSS    38      22.68 to 1887.48        0 to 1553.58, the 4 east       20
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
Feed points (strap crossings)  300                  300                  20
Static drop, workload          0.030 % (0.355 mV)   0.037 % (0.440 mV)   20
Limit of the block             3 % of the supply    3 % of the supply
=============================  ===================  ===================  ==========

The drop comes from the sign-off's ``power`` and ``ir`` checks on the workload at
the typical corner, in the sign-off of run 20, where the block drew 29.47 mW,
against 97.63 mW in release 1.1 (run 16). The block takes 0.04 % of the 3 % budget,
so the rest is left to the chip's grid down to the crossings.

4 Clocks
========

The four clocks are asynchronous to one another and enter on their own ports. Each
fast clock passes a clock controller (``u_clkctl_dsp``, ``u_clkctl_rx``) and the apb
clock a root mux (``u_clkmux_apb``) before its tree. Below the roots, banks that are
idle most of the time are clocked through functional clock gates (specification,
section 11.5). The timing ECO mends the trees on extractions of the routed layout,
with copies of tree buffers beside their far sinks and pads on early register groups
(specification, section 11.4). The trees after the ECO are given in the table below,
from the clock report on the final database of run 20 (extracted, slow corner).
Insertion is the latest arrival at a flop or SRAM clock pin from the port, through
any functional gate, and skew the spread between earliest and latest. Gated sinks
are those behind a functional gate.

=========  =====  =====  ======  =====  =========  =========  =========  =========  =====
Clock      Mode   Sinks  Gated   Gates  Root (ns)  Earliest   Insertion  Skew (ns)  Run
                         sinks                     (ns)       (ns)
=========  =====  =====  ======  =====  =========  =========  =========  =========  =====
dsp_clk    func   8054   5530    140    0.563      2.151      2.642      0.491      20
rx_clk     func   1429   1227    27     0.848      1.869      2.217      0.348      20
apb_clk    func   343    253     6      0.429      1.556      2.010      0.454      20
scan_clk   shift  9826   7010    173    --         2.133      2.632      0.499      20
=========  =====  =====  ======  =====  =========  =========  =========  =========  =====

The limits are 2.7 ns of insertion and 0.6 ns of skew per domain. In shift, scan_clk
reaches the three trees with 0.499 ns of skew between them, within the limit. Within
each tree the skew in shift is that of func to within 0.001 ns. The clock pin of each SRAM
is on the leaf net of the earliest register that writes it, within 200 um of the
pin, so that the SRAM is clocked no later than its write data (``flow/cts.tcl``).

The port budgets of section 6 count from the mean clock arrival at the registers of
each interface. The mean arrivals and the spread of the port registers around them
are given in the table below, from the sign-off's ``clocks`` check of run 20.

=========  =====  ===============  =============  ==============  =====================  =====
Clock      Mode   Slow (ns)        Typical (ns)   Fast (ns)       Farthest, slow (ns)    Run
=========  =====  ===============  =============  ==============  =====================  =====
dsp_clk    func   2.232            1.418          0.950           0.093 (58 registers)   20
rx_clk     func   2.062            1.311          0.883           0.167 (102 registers)  20
apb_clk    func   1.747            1.088          0.710           0.224 (202 registers)  20
scan_clk   shift  2.238            1.419          0.950           0.320 (16 registers)   20
=========  =====  ===============  =============  ==============  =====================  =====

In the timing views each clock pin carries its insertion delay as a minimum and a
maximum clock tree path. The minimum of dsp_clk and rx_clk (0.11 and 0.43 ns at the
slow corner in the func views of run 20) is that of the controllers' own flops, which
the fast clocks reach ahead of the capture gate.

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
rx         Ingest returns to its initial state, both sides of the crossing
           buffer are flushed, the dsp units become unsynchronized, and
           ``elem_ready`` is low. At the release the register file applies the
           configuration again, and ingest starts a window at the next symbol 0.
dsp        The dsp units and the read side of the buffer return to their initial
           state, the write side is flushed, ``ind_valid`` is low, and APB
           accesses that need the dsp domain end with PSLVERR. The tables keep
           their contents.
apb        The register file returns to its defaults and applies them, to be
           taken at ingest's next take point. Ingest and the dsp units run on.
=========  ====================================================================

No port accepts a transfer while the logic behind it is in reset. The power-up order
and a reset of each domain alone in mid-traffic (bench cases rst_rx, rst_dsp and
rst_apb) pass on the final netlist of run 20 in the sign-off's gate simulation, from
four initial states each.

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
when its input is missing or empty. ``make handoff`` ends by listing the 14 views and
fails if one is missing or empty.

=============================  ====================================  ===============================
View                           Contents                              Check before publishing
=============================  ====================================  ===============================
rlm.gds                        layout, one top cell rlm              exactly one top cell, rlm
rlm.lef                        abstract, pins and obstructions       ``scripts/check_lef.tcl``
rlm.v                          gate netlist without supply pins,     no supply pin, every macro of
                               SRAMs under their kit names           the DEF named
rlm_slow.spef, rlm_fast.spef   parasitics of the routed nets         database routed, nets in the
                                                                     SPEF
rlm_func.sdc, rlm_shift.sdc,   constraints of each mode as plain     written, not empty
rlm_capture.sdc                SDC, at the slow corner
rlm_MODE_CORNER.lib (6)        timing view of cell rlm per mode and  ``scripts/check_liberty.tcl``
                               corner
=============================  ====================================  ===============================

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

Each timing view is written in a session of its own with only its corner loaded, and
without the ports' driving cell, which write_timing_model would otherwise count into
every arc from the clock port. The SDC files keep the driving cell. The views list
VDD and VSS as plain input pins of zero capacitance, without pg_pin groups.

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
8.4), is tied low by synthesis, so none of the three has an arc.

``make handoff-bad`` shows that both checks refuse a bad input. An abstract with a
Metal4 obstruction in the keep-out, one with dsp_clk on Metal3, a view without
elem_valid and a view without the arcs of elem_data[0] are each refused (cases in
``tests/cases/handoff/``), and the comparison of section 7.3 refuses the last of them.

7.3 Views against the sign-off timing
-------------------------------------

``make handoff-compare`` compares a few port arcs of each view with the flat timing
of the same database, as the sign-off times it, with the sign-off's SPEF of the
corner and the committed SDC, in a session that must first give the sign-off's worst
setup and hold slack. Each view is timed on an instance of rlm with the same drivers
and loads. The figures are taken between the ports with the external delays at zero,
and the flat timing is taken with the SDC's 5 % derates and again without them. The
table goes to ``FLOW_OUT/handoff_compare/arcs.txt``. Its results for run 20 are
summarized in the table below, as the view less the flat figure.

==================================================  ================  =================  =====
Arcs                                                Against flat      Against flat       Run
                                                    timing (ns)       without OCV (ns)
==================================================  ================  =================  =====
Setup and hold of elem_data[0], apb_pwdata[0],      -0.198 to -0.029  -0.076 to +0.072   20
ind_ready, scan_si[0] (24 arcs)
Clock-to-output of ind_data[0], apb_prdata[0],      -0.220 to -0.051  -0.066 to -0.001   20
scan_so[0] (8 arcs)
Clock-to-output of elem_ready (4 arcs)              -0.235 to -0.089  -0.014 to -0.000   20
==================================================  ================  =================  =====

The views carry no on-chip variation, because write_timing_model leaves the SDC's
derates out. Against the sign-off's timing the views of run 20 are therefore
optimistic by up to 0.235 ns (clock-to-output of elem_ready at the slow corner),
against 0.260 ns in release 1.1 (run 16). A chip that times rlm with these views
must derate the block's arcs itself or keep that margin. Without the derates the
views of run 20 agree with the flat timing within 0.076 ns (hold of scan_si[0] at the
slow corner). In run 20 every signal port that switches meets a buffer at its pin
(``check-floorplan`` on the placed database), each clock port meets a buf_16
repeater, and elem_ready's view agrees with the flat timing within 0.014 ns. In run
6, where elem_ready was driven by a logic gate of ingest without an output buffer,
its view gave the clock-to-output up to 0.146 ns late.

8 Open items
============

The items of the table below concern integration and are open at run 20.

=====================================================  ==========================================
Item                                                   State
=====================================================  ==========================================
Timing views without on-chip variation                 optimistic by up to 0.235 ns against the
                                                       sign-off (run 20)
=====================================================  ==========================================
