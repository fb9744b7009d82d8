.. ------------------------------------------------------------------
.. dft.rst
.. Scan, capture clocking and memory test of rlm
.. ------------------------------------------------------------------

=======================
Hengelo-RLM test notes
=======================

1 Design
========

``rlm`` is tested through eight scan chains, shifted on scan_clk, and a memory BIST
that tests all eight SRAMs at once. Scan capture runs at speed. A clock controller in
each fast domain gives two pulses of dsp_clk or rx_clk after the tester drops
``scan_se``, and reports the end of the window on ``test_occ_done``. The apb domain
has no controller. Its root takes scan_clk throughout test mode. The functional
clock gates below the roots (specification, section 11.5) are open in shift and
follow their enables in capture (section 3.3.1). The modes are given in the table
below (specification, section 11.3).

=========  =========  =======  ===============================================
Mode       test_mode  scan_se  Roots
=========  =========  =======  ===============================================
func       0          0        dsp_clk, rx_clk and apb_clk
shift      1          1        scan_clk at all three roots
capture    1          0        two pulses of dsp_clk or rx_clk, as
                               ``test_occ_sel`` selects, apb root on scan_clk
=========  =========  =======  ===============================================

``test_mode`` is static for a whole test, and ``test_occ_sel`` for a whole pattern.
The statements below are backed by the simulations of section 6, each with its run.

2 Clock controllers
===================

2.1 Structure
-------------

``u_clkctl_dsp`` and ``u_clkctl_rx`` are the same module, ``rlm_clkctl``, on
dsp_clk and rx_clk. The dsp controller is selected by ``test_occ_sel`` low, the rx
controller by ``test_occ_sel`` high, and ``test_occ_done`` is the done flag of the
selected one. The parts of a controller are given in the table below.

======================  =================================  ==========================================
Part                    Cell                               Function
======================  =================================  ==========================================
``u_se_sync``           two flops on the fast clock        synchronizes ``scan_se``
``se_previous``         flop on the fast clock             finds the fall of the synchronized
                                                           ``scan_se``
``window``, ``second``  flops on the fast clock            open the gate for two cycles
``done``                flop on the fast clock             rises one cycle after the second pulse
``u_gate``              sg13g2_slgcp_1, test pin tied low  capture gate, enabled by ``test_mode`` low
                                                           or by the window
``u_mux``               sg13g2_mux2_2                      root mux, scan_clk when ``test_mode`` and
                                                           ``scan_se`` are high
======================  =================================  ==========================================

The apb root mux ``u_clkmux_apb`` is an sg13g2_mux2_2 that takes scan_clk when
``test_mode`` is high. The controllers' flops and the first stages of all
synchronizers are not scanned.

2.2 Handshake timing
--------------------

The timing of the handshake is given in the table below. Edges are rising edges of
the selected fast clock at its port, counted from the ``scan_se`` edge.

=========================  ====================  ============================================
Signal                     Against               Timing
=========================  ====================  ============================================
``scan_se``                scan_clk              changes only while scan_clk is low, at
                                                 least half a scan_clk period (20 ns) from
                                                 its edges in the benches
``scan_se``                fast clock            asynchronous, in either phase
Capture window             ``scan_se`` fall      opens on the 3rd edge
Capture pulses             ``scan_se`` fall      4th and 5th edges, one fast period apart
``test_occ_done`` high     ``scan_se`` fall      from the 6th edge, held while ``scan_se``
                                                 is low
``test_occ_done`` low      ``scan_se`` rise      from the 3rd edge
``test_occ_sel``           ``scan_se`` fall      set in shift, before the fall (the benches
                                                 set it four rx_clk cycles ahead), and held
                                                 until ``test_occ_done`` is low again
=========================  ====================  ============================================

A ``scan_se`` edge that comes close to a fast clock edge can be taken one edge later
by the synchronizer. The tester therefore waits for ``test_occ_done`` rather than
counting edges. ``test_occ_done`` and ``test_occ_sel`` are bounded by one dsp_clk
period in every mode (``constraints/rlm_common.sdc``). The timing views give the path
from ``test_occ_sel`` to ``test_occ_done`` as a combinational arc.

2.3 Hand-over without a glitch
------------------------------

The root muxes are plain multiplexers, not glitch-free ones. They are kept clean by
switching only while both data inputs are low:

* scan_clk is held low by the tester from before ``scan_se`` falls until after it
  rises again.
* When ``scan_se`` falls, the capture gate is closed, since the window opens no
  sooner than the 3rd fast edge after the fall.
* When ``scan_se`` rises, ``test_occ_done`` is high, which it becomes one cycle after
  the second pulse, so the gate has been closed since the second pulse ended.

A multiplexer with both data inputs low keeps its output low while its select
changes, so no pulse reaches the root. The capture gate takes its enable while the
fast clock is low, so each pulse that it passes is a whole high phase of the fast
clock, and the two pulses are one period apart. Its test pin is tied low, so it
passes nothing in shift. With ``scan_se`` on that pin, a fall of ``scan_se`` while
the fast clock was high gave a third capture pulse (DR-07).

3 Tester sequence
=================

3.1 Entry
---------

The tester raises ``test_mode`` with ``scan_se`` low and with scan_clk and apb_clk
both low, as the gate-level bench does. The fast roots then stop at their capture
gates, and the apb root mux switches while both its inputs are low. ``test_mode``
stays high for the whole test. The controller simulation enters test mode under
reset with ``scan_se`` high instead. In test mode each reset port acts on its
domain's flops directly, without the synchronizers.

3.2 Shift
---------

With ``scan_se`` high, the tester pulses scan_clk at 25 MHz at most (40 ns period)
and drives ``scan_si[7:0]`` and reads ``scan_so[7:0]`` within the scan budgets of
*Hengelo-RLM integration notes*, section 6. A full load or unload takes 1,605
cycles, the length of the longest chain (section 4). ``test_occ_sel`` is set for the
next capture while shifting, and scan_clk ends low.

3.3 Capture in the dsp or rx domain
-----------------------------------

The capture in one fast domain runs as follows, with ``test_occ_sel`` low for dsp_clk
and high for rx_clk:

1. Hold scan_clk low and drop ``scan_se``.
2. Keep the fast clock of the domain running. The controller opens the window and
   gives two pulses at the domain's period. The other fast root and the apb root
   stay still.
3. Wait for ``test_occ_done`` high.
4. With scan_clk still low, raise ``scan_se``. ``test_occ_done`` falls within three
   fast edges, and the roots take scan_clk again.
5. Shift out the result while shifting in the next pattern.

A new window starts only after ``test_occ_done`` has fallen, three fast edges after
``scan_se`` rose, which a full shift of 1,605 cycles leaves far behind. Each pattern
captures in one fast domain.

3.3.1 Functional clock gates in capture
---------------------------------------

The functional clock gates (specification, section 11.5) are sg13g2_slgcp_1 cells
with ``scan_se`` on their test pin. In runs 29 and 30 there are 173 of them, 140 on dsp_clk,
27 on rx_clk and 6 on apb_clk, and they clock 7,019 of the scan flops, as in run 28
(run 23: 7,010). In shift every gate is open, so every gated flop shifts on scan_clk.
In capture ``scan_se`` is low, and each gate follows its functional enable. A pulse
reaches a gated bank only if the bank's enable is asserted before it. For the first
pulse the enable comes from the loaded state, and for the second from the state that
the first pulse launched, so the enable paths and the gates' latches are tested at
the domain's period. Holding the gates open in capture would leave those paths
untested and would let a flop whose bank is idle capture in every pattern. The root
is low for at least three fast periods before the first pulse, so each gate's latch
has settled its enable by then.

3.4 Capture in the apb domain
-----------------------------

The apb root is scan_clk in shift and capture alike. With ``scan_se`` low, each
scan_clk pulse clocks the apb domain alone, while the fast roots stand still outside
a window. The gates on apb_clk follow their enables as in section 3.3.1, at the
scan_clk period. The gate-level bench makes APB accesses this way, with ``scan_se``
low, and captures a register agent's request over capture windows of the fast
domains (*Hengelo-RLM verification plan*, section 5).

3.5 Return to func mode
-----------------------

After shift the flops hold scan data, so the tester asserts every reset, drops
``scan_se`` and then ``test_mode``, and releases the resets in the order of the
integration notes, section 5, as the gate-level bench does.

4 Scan chains
=============

The chains are stitched by location after placement, each inside one clock domain,
so no chain crosses between two clock trees. Chain ``i`` runs from ``scan_si[i]`` to
``scan_so[i]``. The chains are given in the table below, from the stitch log and the
scan shift simulation of run 29.

=====  ======  ======  ==========================================  ==========================================  =====
Chain  Domain  Length  First flop                                  Last flop                                   Run
=====  ======  ======  ==========================================  ==========================================  =====
0      dsp     1,604   ``u_xbuf_ram/rdata_b[0]``                   ``u_combiner/acc0_wdata[0]``                29
1      dsp     1,605   ``u_interp/u_fill/operand[7]``              ``u_combiner/acc0_wdata[28]``               29
2      dsp     1,604   ``u_acc0_ram/rdata[11]``                    ``u_acc0_ram/state[2]``                     29
3      dsp     1,605   ``u_acc0_ram/rdata[26]``                    ``u_combiner/rotator_sin[6]``               29
4      dsp     1,605   ``u_acc0_ram/rdata[46]``                    ``u_interf/ivar_en``                        29
5      rx      707     ``u_xbuf/ram_a_wdata[0]``                   ``u_ingest/u_writer/read_pointer[1]``       29
6      rx      708     ``u_xbuf/ram_a_wdata[15]``                  ``u_xbuf/u_read_gray_sync/q[7]``            29
7      apb     346     ``u_regs/cfg[102]``                         ``u_regs/staged[34]``                       29
=====  ======  ======  ==========================================  ==========================================  =====

The chains hold 9,784 scan flops (run 28: 9,783), every scan flop of the netlist but
the spares, and no chain is inverted. The flop that release 1.6 adds
(``u_regs/apply_default``) is on chain 7, which is one flop longer than in run 28.
The spare groups (specification, section 14.2) hold 226 spare scan flops whose every
input is on a tie cell. They are on no chain, and the scan trace and the floorplan
check count them apart as held spares. A spare that a change takes must be stitched
into a chain of its domain, and the scan trace fails while it is off the chains
(``make sim-scan-bad``). The gated flops among them shift through their open gates
(section 3.3.1). The 55 other registers of the 9,839 that the sign-off counts are not
scan flops. They are the 12 flops of the two clock controllers and 43 synchronizer
first stages outside the controllers, which the specification leaves unscanned, and
no chain ends on a synchronizer first stage. The floorplan check finds 45
synchronizer bits in run 29, as in run 28 (run 26: 42), two of them in the
controllers. Three of them, added in release 1.5, carry the busy levels of the
register agents and ingest into apb_clk (specification, section 10).

5 Memory BIST
=============

5.1 Sequence
------------

The memory test runs in func mode, with dsp_clk and rx_clk running. Its steps are
given in the table below (specification, section 12, and ``rtl/rlm_mbist.sv``).

====  ===========================================================================
Step  Action
====  ===========================================================================
1     A rising edge on ``bist_start``, synchronized into dsp_clk by two flops,
      starts the test. A level held high through a dsp reset or from power-up
      is not an edge. ``bist_done`` and ``bist_fail`` fall. A start while a
      test runs is ignored.
2     The MBIST holds both sides of the crossing buffer flushed, so
      ``elem_ready`` is low and the dsp units are idle and unsynchronized. It
      waits 16 dsp_clk cycles, so that the rx side has seen the flush.
3     The engines of all eight SRAM wrappers start at once and run on dsp_clk.
4     When every engine is done, the MBIST waits 4 cycles, releases the flush,
      raises ``bist_done`` and sets ``bist_fail`` to the OR of the engines'
      results. Both hold until the next start or a dsp reset, which clears
      them.
====  ===========================================================================

APB accesses to the tables end with PSLVERR while the test runs, and STATUS shows it
running, done and failed (bits 2 to 4). The coefficient and BLER tables must be
loaded again after a test. A dsp reset stops a running test, and the tables must then
be loaded again too. An rx or apb reset does not stop a test.

5.2 Engines
-----------

Each engine raises BIST_EN with every memory enable low in the cycle before and the
cycle after, as the macro datasheet requires, and lowers it the same way. Reads are
compared with the expected word at the wrapper's read registers. The engines are
given in the table below, with the cycles that each takes, counted from the RTL.

==============================  ================================  =====================================  ======
Wrappers                        Macro                             Algorithm                              Cycles
==============================  ================================  =====================================  ======
``u_xbuf_ram``                  RM_IHPSG13_2P_256x32_c2_bm_bist   March C- on port A, March C- on port   6,144
                                                                  B, address in data from A to B
``u_acc0_ram``, ``u_acc1_ram``  RM_IHPSG13_1P_256x48_c2_bm_bist   March C-, solid and checkerboard       5,120
``u_est0_ram``, ``u_est1_ram``  RM_IHPSG13_1P_512x32_c2_bm_bist   March C-, solid and checkerboard       10,240
``u_coef_ram``                  RM_IHPSG13_1P_256x32_c2_bm_bist   March C-, solid and checkerboard       5,120
``u_ivar_ram``, ``u_bler_ram``  RM_IHPSG13_1P_256x16_c2_bm_bist   March C-, solid and checkerboard       5,120
==============================  ================================  =====================================  ======

March C- is up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0, ten operations
a word at one a cycle. The two 512-word engines set the length of the test, a little
over 10,240 dsp_clk cycles, about 89 us at 115 MHz.

5.3 Both ports of the crossing buffer
-------------------------------------

The two-port macro of the crossing buffer is tested through its BIST pins on both
ports, with both BIST clock pins on dsp_clk, in three passes:

1. March C- through port A: writes and reads on port A's BIST pins, its read data
   taken by a register on dsp_clk.
2. March C- through port B.
3. Address in data: up write port A, up read port B, up write port A inverted, up
   read port B inverted, each word holding its address four times over. A fault of
   port A's decoder or drivers shows on port B.

One BIST_EN serves both ports. During the test, port B's functional enable is held
low by the run signal, and port A's functional writes stop because the write side of
the buffer is flushed.

6 Evidence and open items
=========================

The statements above rest on the simulations of the table below, all but the DR-07
case on the final netlist of run 29. Run 29 is the routed layout of commit ab63601
(``runs/run29.rst``), built by ``make signoff`` from a clean checkout. Its sign-off
failed only its clocks check, on clock-pin slew, and its gate simulations passed.
Release 1.6 is run 30 (``runs/run30.rst``), run 29's layout with two register clock
pins moved to another leaf of the same tree, and every simulation of the table
passed again on run 30's final netlist, in its sign-off and own scripts on commit
046c1c9. The table keeps run 29's figures, which run 30's logs repeat.
The netlist simulations use the kit's
cell models without delays, so they show the logic of the hand-over and the order of
events, not their timing.

============================================  ==================================================  =====
Simulation                                    Result                                              Run
============================================  ==================================================  =====
Controller simulation (``make sim-clkctl``),  CLKCTL PASS: 12 windows per domain with scan_se     29
scan_se dropped and raised across the fast    edges across 12 phases of the fast period, exactly
period                                        two pulses, spacing 8.695 and 16.276 ns, none on
                                              the other root, only scan_clk in shift, done
                                              after the second pulse and held until scan_se
                                              rises, no glitch (shortest phase 4.347 and
                                              8.138 ns)
DR-07 controller (``make sim-clkctl-bad``)    refused: 6 of 12 windows with a wrong pulse count   29
                                              in each domain, 19 glitches
Scan shift simulation (``make sim-scan``)     SIM-SCAN PASS: 8 chains, 9,784 of 9,784 scan        29
                                              flops, 100 to 1,359 bits through each chain
                                              without error
Sign-off gate simulation,                     passes from 4 initial states, with scan_se changed  29
``test=tables,test_modes``                    in the low and the high fast phase, with done on
                                              the 6th and 3rd edges, two pulses per window, APB
                                              on scan_clk and resets in test mode
Sign-off gate simulation, ``test=mbist``      passes from 4 initial states, with the test         29
                                              started in mid-traffic, ``elem_ready`` low until
                                              ``bist_done``, ``bist_fail`` low, tables reloaded
============================================  ==================================================  =====

Release 1.5 (run 28, ``runs/run28.rst``) passed the same simulations with 9,783
scan flops and 100 to 1,360 bits through each chain, release 1.4 (run 26) with 9,777
scan flops, release 1.3 (run 23) with 9,768, and release 1.2 (run 20,
``runs/run20.rst``) with the same figures as release 1.3. Release 1.1 (run 16)
passed them with 9,776 scan flops, and its DR-07 case was refused with 18 glitches.
The DR-07 case runs on the controller alone, synthesized from the altered RTL.

The items of the table below are not covered by these results.

=============================================  ==============================================
Item                                           State
=============================================  ==============================================
Distribution of ``scan_se`` to the scan        not timed in the sign-off's modes, where
flops, the functional clock gates and the      ``scan_se`` is a constant
root muxes
Port A read data in the memory test            the kit's Liberty gives A_DOUT arcs only from
                                               A_CLK, so the read on A_BIST_CLK (dsp_clk) is
                                               not timed
Test patterns and fault coverage               no ATPG run
=============================================  ==============================================
