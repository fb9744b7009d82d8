.. ------------------------------------------------------------------
.. design_review.rst
.. Design review findings and their coverage
.. ------------------------------------------------------------------

=========================
Hengelo-RLM design review
=========================

1 Findings
==========

The plan was reviewed before design work by reviews that saw only the requirements
and the plan, and a second time later from the same two documents. Each finding below
gives a case that fails, its severity, the fix and the test or run that covers it.
DR-01 to DR-11 come from the first review and DR-12 to DR-17 from the second. DR-18
comes from the report of the sign-off rtl check on run 12 (runs/rtl_check.rst).
DR-19 and DR-20 come from a review of the clocking change (specification, sections
11.4 and 11.5) that saw the requirements, the specification and the plan of the
change, DR-21 from the tree stage of its first trial (runs/power.rst,
section 3), and DR-22 from the report of the sign-off rtl check on run 18. DR-23 to
DR-42 come from a review of the spare-cell plan (specification, section 14.2) and the
plan of the timing views (integration notes, section 7) that saw the requirements,
the specification and both plans, and worked the cases of each through them, DR-43 from
the timing ECO of run 21, DR-44 to DR-47 from the sign-off and own scripts of
run 22 (runs/run22.rst), DR-48 to DR-50 from a reading of the register file and
the interpolator RTL after the four defects of release 1.3 were mended, DR-51
from run 24 (runs/run24.rst), DR-52 to DR-55 from run 25 (runs/run25.rst), DR-56 from the release sign-off
of run 26 (runs/run26.rst, section 6), and DR-57 and DR-58 from run 29
(runs/run29.rst). The
status column gives the result of the covering test on the design at the commit
named in the README, or says what has not been run.

The findings are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-01
     - The detector referenced earlier repetitions, so at R = 1 it never had a
       reference and the frequency never updated; 200 Hz turns the channel by 57
       degrees between symbols 0 and 11.
     - high
     - Symbols 7 and 11 are correlated with the single pilots of symbols 0 and 4 of the
       same repetition; the loop updates twice per subframe at every R
       (specification 5.5).
     - bench run dr01 (R = 1 and R = 4 with an offset); loop bound in the combiner's
       unit bench at R = 1 and R = 4
     - passed: bench run dr01; loop bound 16 cycles
   * - DR-02
     - With the neighbor power as the whole denominator, a neighbor on own pilots
       (PCI 0 and 3) counts the own signal as interference, and with no neighbor the
       mapper divides by zero.
     - high
     - Noise per PRB from the pilot pairs after the phase step is removed; the
       interference counts only neighbor pilots on own data subcarriers; the
       denominator is noise plus interference (specification 5.5, 6, 8.2).
     - bench run dr02_dr04 (no neighbor, neighbor on own pilots, neighbor on data)
     - passed: bench run dr02_dr04
   * - DR-03
     - Interpolator writes and mapper reads met on the single estimate RAM port, and
       two lanes could finish two estimates for one port in one cycle.
     - high
     - The interpolator owns the estimate RAMs, with a write queue and an arbiter in
       which no access is lost (specification 7.3).
     - bench run workload (R = 1); interpolator unit bench at LANES = 1 to 4
     - passed: bench run workload; interpolator unit bench
   * - DR-04
     - Neighbors with PCI 1 and 4 share all reference subcarriers; a read-modify-write
       of a shared word lost one neighbor's power.
     - high
     - Each neighbor has its own variance words, so no two updates in flight address
       one word (specification 6).
     - bench run dr02_dr04 (PCI 1 and 4 back to back); interference unit bench
     - passed: bench run dr02_dr04; interference unit bench
   * - DR-05
     - Records before the first estimated window (256 ms at R = 256) carried flags from
       unwritten estimate words.
     - medium
     - Records are issued but not valid, with both flags low, until a window of the
       current configuration has been estimated (specification 8.1).
     - bench runs config, rst_rx, rst_dsp
     - passed: bench runs config, rst_rx, rst_dsp
   * - DR-06
     - Element words carried no position, so after a reset of one domain the dsp side
       read symbol 7 as the end of symbol 4 and stayed out of step.
     - high
     - Headers ahead of every reference symbol; after any flush the dsp units discard
       until a window-start header and check that headers follow in sequence
       (specification 3.5, 5.2).
     - bench runs rst_rx and rst_dsp, with an element and an APB access in the first
       cycle after the reset
     - passed: bench runs rst_rx, rst_dsp
   * - DR-07
     - With scan_se on the capture gate's test pin, a fall of scan_se while the fast
       clock is high gave a third capture pulse.
     - high
     - Test pin tied low, the gate enabled only by test_mode low or the two-pulse
       window, and the root mux switching only while both inputs are low
       (specification 11.3).
     - controller simulation on the routed netlist, scan_se changing in both phases
     - passed on the synthesized netlist, on run 6's routed netlist (own controller
       simulation, runs/run6.rst) and in the test-mode bench
   * - DR-08
     - Each domain took a new configuration at its own next window, so rx and dsp
       parsed one subframe with different neighbor sets.
     - medium
     - Only ingest takes a configuration, at a take point, and sends it in
       configuration words after every window-start header (specification 3.4, 3.5).
     - bench run config (changes at several offsets from a subframe boundary)
     - passed: bench run config
   * - DR-09
     - The MBIST tested the crossing buffer while ingest kept writing it, and switched
       BIST_EN under a running read-modify-write.
     - medium
     - The MBIST holds the buffer flushed and the dsp units idle, with the enables low
       around every BIST_EN change (specification 12).
     - bench run mbist (started in mid-traffic, tables reloaded, records after)
     - passed: bench run mbist
   * - DR-10
     - The unit cell estimates did not add up to the size that set the outline.
     - high
     - Units counted from multipliers, adders and flops; the outline is set from the
       first synthesis.
     - first synthesis, cells and area per unit in runs/
     - done: first synthesis recorded in runs/
   * - DR-11
     - In shift, scan_clk reaches every flop through three roots whose insertion delays
       differ by 1.2 to 1.5 ns.
     - medium
     - The dsp controller stands north of the middle-row gap, and the three trees are
       balanced to a common insertion delay.
     - clock tree run, skew and insertion delay from the project's own measurement
     - passed: run 12's routed trees (release 1.0) meet skew and insertion in every
       domain and mode (at most 0.494 ns and 2.568 ns), and scan_clk's skew across the
       three trees is 0.591 ns (own clock report; run 9: 0.588 ns)
   * - DR-12
     - A neighbor pilot on an own data element at 0.01 of the data power, with noise at
       0.01, read as about 1.02 of power when the power of the descrambled element was
       averaged, so the SINR came out near 0 dB instead of 17 dB (and -3 dB with two
       neighbors on one subcarrier).
     - high
     - The estimator correlates each neighbor pilot with the next one, which the
       uncorrelated own data does not bias, averages the product over groups of 24
       subcarriers and over 16 subframes (the own data term needs thousands of terms to
       average out), floors each neighbor at zero and adds the neighbors
       (specification 6, 8.2).
     - model self-test of the case (mean SINR of the affected subcarriers within
       1.5 dB of 17 dB, and of 15.2 dB with two neighbors); bench run dr02_dr04
     - passed: model self-test; bench run dr02_dr04
   * - DR-13
     - For R above 1 the detector and noise estimate compared one pilot with the sum of
       repetitions in the bank: with R = 8 and no noise the noise read 24.5 instead of 0.
     - high
     - The current repetition's pilots of symbols 0 and 4 are kept in the unused words of
       the estimate RAMs, with priority access (specification 5.5, 7.3).
     - bench run dr01 at R = 4; model self-test at R = 8 without noise
     - passed: model self-test; bench run dr01
   * - DR-14
     - A reset of one domain cleared the generation on one side only, so the dsp units
       could see no change of generation and keep an old configuration.
     - medium
     - The dsp units load the configuration words at every window-start header,
       whatever the generation; the register file applies the configuration again
       when the rx domain leaves reset (specification 3.5, 10).
     - bench runs rst_rx and rst_dsp, with a change of R after the reset
     - passed: bench runs rst_rx, rst_dsp
   * - DR-15
     - An asynchronous reset assertion between clock edges could change an SRAM's
       address inside its setup and hold window, and an rx reset could clear flops that
       running dsp logic reads.
     - high
     - Flops on SRAM address and control pins and flops read by another reset domain
       take a reset synchronized on both edges (specification 11.2).
     - bench run rst_dsp (table read back after the reset); crossings check of the
       final netlist
     - passed: bench run rst_dsp; crossings check of run 4's final netlist (16 of 16
       items)
   * - DR-16
     - At R = 1 and one element per cycle, the next subframe's symbols changed the
       variance RAM before the mapper read it, and the mapper read an estimate half
       that the interpolator was writing.
     - high
     - The variance words and the noise registers are double-buffered by subframe
       parity, the record names the window whose estimates it used, and every mapper
       read waits for writes (specification 5.5, 6, 8.1).
     - bench run workload (R = 1)
     - passed: bench run workload
   * - DR-17
     - The March test used only port B of the crossing buffer, so a fault of port A's
       decoder or drivers passed production test.
     - medium
     - The two-port engine also runs March C- through port A and a pass that writes
       through A and reads through B (specification 12).
     - MBIST unit bench with a port A fault
     - passed: MBIST unit bench
   * - DR-18
     - Fourteen RTL registers always hold the value of another register (u_combiner
       hdr_s, hdr_half, sf_half and the three rotator flags, the dsp agent's ctbl_we,
       ctbl_addr and btbl_wdata, u_mapper noise_rd_prb[3:1], u_interf second_cycle and
       the stage valid bits). Synthesis merges them, so the netlist lacks their names
       and the rtl check cannot pair their readers.
     - low
     - The RTL stays frozen, since the copies cost no function and synthesis removes
       them. Synthesis keeps hdr_s beside current_s, and the other copies are named
       in [[retimed]] of the sign-off configuration, so that their readers are
       compared over random cycles.
     - sign-off rtl check
     - passed on a new synthesis at floorplan (runs/rtl_check.rst); not yet run on a
       routed layout
   * - DR-19
     - The tree stage's procedures (early register trim, shift balance, mixed nets)
       and the clock report walked through buffers only. A functional gate's clock
       pin counted as a register, and its flops were not seen. In a test layout with
       3,000 free flops and gated banks of 132 and 432 flops, the trim padded both
       gates as early registers, the gated flops moved to 2.370 to 2.549 ns against
       1.933 to 2.103 ns, and the real skew of 0.616 ns read as 0.411 ns.
     - high
     - The procedures and the clock report pass from a gate's clock pin to its gated
       net and count its flops as sinks of the domain; a gate's pin is never padded
       as a register. The report gives the gated sinks and the gates of each domain.
     - clock report on the tree stage (runs/power.rst, section 3) and its bad case
       with a late gated branch (tests/cases/clock/late_gate.tcl)
     - passed at the tree stage: the report counts 5,530 gated dsp sinks behind 140
       gates and measures them through the gates; its bad case was refused on a
       database that already failed, so it is not yet seen to fail on its own
   * - DR-20
     - With ``clock_tree_synthesis -clk_nets`` naming only the three root nets, no
       gated net got a tree, so each gate drove its whole bank. In the test layout the
       gate to flop delay was 2.586 ns for 132 flops and 8.134 ns for 432 flops,
       against 1.46 ns with 1.88 ns of slew at the gate's 0.3 pF limit.
     - high
     - The tree stage finds every functional gate's net by query and names it to the
       tree builder with the root nets.
     - tree stage log (``174 gated clock nets``)
     - passed: trial tree stage, every gated net has a tree
   * - DR-21
     - The tree builder hangs most gates on leaf nets beside flops, so a gated bank's
       flops come a gate and a subtree (0.5 to 1.0 ns) after their neighbors. On the
       trial placement the dsp flops spread from 1.99 to 3.21 ns before the trim, the
       trim then added 5,814 pads, and the dsp insertion was 3.209 ns against the
       2.7 ns limit.
     - high
     - Every buffer that a gate drives is placed beside the gate, and every tree
       buffer is sized to its load. Late gates move up their branch in one round,
       the buffers nearest the latest sinks grow while that helps, and the shift
       balance keeps its first target and never passes the latest tree. On the
       extraction of the routed layout, the timing ECO gives each tree buffer whose
       far sinks see too much slew a copy of itself beside them, and pads the early
       register groups to a window of 0.45 ns (specification, section 11.4).
     - clock report on the tree stage, and on the routed layout in make signoff
     - passed in run 20. At the tree stage of commit bc66fc0 the clock report
       passes (func dsp 2.689 ns, shift 2.663 ns). Routed in run 18, every insertion is within 2.7 ns
       (2.646 ns at most), but the dsp skew is 0.639 ns and the scan_clk span
       0.669 ns, and 9 clock pins are over 150 ps, because the tree builder leaves
       gates up to 831 um from their buffer (runs/run18.rst, section 3). With the
       ECO's clock edits on run 18's database the clock report passes (dsp skew
       0.491 ns, span 0.499 ns, run 19, trials 19e and 19f) and so does the
       sign-off clocks check (131.52 ps typical, trial 19f). Passed in run 20, a
       clean make signoff of commit 15d8046: clock report dsp skew 0.491 ns, span
       0.499 ns, insertion within 2.642 ns, and the sign-off clocks check 24 of 24
       items, worst clock-pin slew 131.52 ps typical (runs/run20.rst, section 3)
   * - DR-22
     - The sign-off rtl check reads a kit cell that the RTL instantiates as a black
       box. With each gate written as an sg13g2_slgcp_1 instance, the RTL model had
       no clock behind the 173 gates, and on run 18 the check reported 7 outputs and
       1,701 registers of gated banks as different.
     - high
     - The wrapper ``rlm_clkgate`` describes the cell's function (latch open while
       the clock is low, then AND), and synthesis reads the wrapper's cell view, so
       the netlist keeps the kit cell (specification, section 11.5).
     - sign-off rtl check; make rtl-equiv
     - passed: rtl check 7 of 7 items on run 18's database with the RTL of commit
       15d8046, and in run 20; make rtl-equiv proved all 14 kept modules
       (runs/run20.rst, section 2)
   * - DR-23
     - A spare flop that a change takes into a gated bank has no clock to take. A full leaf
       net of the tree takes a ninth load against the fanout limit of 8, and on a
       leaf with room the wire to a group 175 um away raises the leaf buffer's load
       by about 30 fF, which delays its sinks by about 0.07 ns against run 20's
       0.058 ns of insertion margin.
     - medium
     - The specification, section 14.2, says that a taken register needs a leaf net with
       room under the fanout limit and the leaf buffer's load, and that the change's
       clock report and sign-off clock items must hold the skew and insertion
       limits. No leaf net with room is reserved near each group.
     - a trial change that takes a spare flop into a gated bank
     - open: no reserved leaf capacity and no trial change; the rule stands in section 14.2
   * - DR-24
     - Spare scan flops off the chains: the scan trace of the own scan check failed on any
       scan flop off a chain, and a spare that a change takes keeps its name and
       could then stay off every chain unseen.
     - medium
     - The scan trace and the floorplan check set apart only a spare whose every input is
       on a tie cell (a held spare), and fail on any other scan flop off the chains.
       Section 14.2 says that a taken register is stitched into the nearest link of
       its domain.
     - make sim-scan-bad (a spare taken onto dsp_clk must be found off the chains); check-
       floorplan-bad case spare_on_chain
     - passed: make sim-scan-bad finds the taken spare off the chains, and the scan trace
       of the placement of commit a8a1c09 traced 9,768 flops on 8 chains with 226
       held spares (trial of the placement, the same as run 21's)
   * - DR-25
     - The distance limit rested on a drive of 4.3 kohm and 0.173 fF/um, which fit only
       inv_1 and and2_1 and leave out the slow extraction's factor of 1.12. At 200
       um an o21ai_1 cost 0.80 ns against the 0.6 ns allowed.
     - medium
     - scripts/spare_reach.tcl (make spare-reach) times each kind's added delay against
       distance at the slow corner with the 5 % derate, with each leg as a pi
       section of the slow extraction's wire. The allowance is 1.0 ns and the limit
       175 um, set by o21ai_1 (section 14.2).
     - make spare-reach; the floorplan check's spares item against 175 um
     - closed: make spare-reach gives 175 um at 1.0 ns (o21ai_1), and run 21's placement
       has every row point within 167.4 um of each kind
   * - DR-26
     - Nothing was promised on paths with less than the allowance, such as run 20's worst
       path at +0.126 ns, where only an inverter within about 20 um would fit.
     - medium
     - Section 14.2 says that a change on such a path adds no spare in series and otherwise
       waits for a revision of the base layers. ``make spare-allowance`` writes the list
       of setup endpoints below the 1.0 ns allowance from a sign-off run's timing table,
       and ``make spare-allowance-bad`` (in CI) sees it refuse a table without setup
       slacks or with an unread one.
     - make spare-allowance on the release's sign-off
     - closed: run 23 lists 92 of 20,735 setup endpoints below 1.0 ns (runs/run23.rst,
       section 4); make spare-allowance-bad passes in CI
   * - DR-27
     - The grid's origin was open, and with a grid started at the core's corner the north-
       east corner lay 212.8 um from its nearest group; no check measured the
       distance.
     - medium
     - The groups stand at the tile centres, and the floorplan check measures the largest
       distance from row points every 10 um to the nearest group holding each kind,
       failing above 175 um.
     - check-floorplan spares item; check-floorplan-bad case spare_group_removed
     - passed: 167.4 um against 175 um on run 21's placement; the case spare_group_removed
       is refused at 317.8 um (trial placement)
   * - DR-28
     - Grid points that fall on a macro move to the nearest rows, which are mostly in front
       of an SRAM pin edge, where the read registers must stand.
     - medium
     - Not changed. Section 14.2 states where the moved groups stand. A rule that keeps
       them 40 um from a pin edge was not written.
     - the setup slack of the SRAM read paths in the first whole run with the groups
     - open: the moved groups stand at the pin edges, and the read paths' slack was not
       compared with run 20's
   * - DR-29
     - One group does not hold most of the listed changes: a field of several bits, a
       comparison over a word or a new gated bank needs several groups, and no delay
       cell was there for a hold repair at run 20's +0.021 ns.
     - medium
     - Section 14.2 says that a group holds a change of one or two bits and that wider
       changes take neighboring groups. Each group now holds a sg13g2_dlygate4sd3_1.
       No buf_4 for a new leaf was added.
     - check-floorplan spares item (every kind within 175 um)
     - partly closed: the delay gate is in every group; the second and third nearest group
       of each kind are not measured
   * - DR-30
     - A new flag on the record's free bit 60 meets a tie cell and no port buffer, while
       the port needs a buffer at its pin.
     - medium
     - Not changed: ind_data[60] keeps its tie cell and no buffer.
     - none
     - open
   * - DR-31
     - The sign-off of a design with the groups was not shown: tied spare flops are
       unclocked register pins, and the final netlist gains registers that neither
       the synthesized netlist nor the RTL holds.
     - medium
     - Before the whole run, the sign-off's structure, equiv, rtl and early checks were run
       on a placement with the groups.
     - signoff --only structure,equiv; --only rtl; --early on the trial placement; the
       whole sign-off of the first run with the groups
     - passed on the placement with the groups: structure 7 of 7, equiv 6 of 6, rtl 7 of 7
       (503 of 30,848 points on random cycles), early 4 passed; the whole sign-off
       of run 23 passed (structure 7 of 7, equiv 6 of 6, rtl 7 of 7, lvs 14 of 14)
   * - DR-32
     - No group held an antenna diode, and a metal change cannot add one for a long new
       net.
     - medium
     - Each group holds a sg13g2_antennanp, tied like the other inputs.
     - check-floorplan spares item (kind antennanp within 175 um)
     - closed: 113 diodes, one a group, within 167.4 um of every row point on run 21's
       placement
   * - DR-33
     - The stage, the holding and the area of the groups were open, and the floorplan took
       its area from the netlist before any group existed.
     - medium
     - Section 14.2 names the stage (after stitching, before detailed placement), the
       holding (fixed once legalized, dont-touch, flops and gate after the tree),
       and the floorplan counts the groups of every grid point of the core it is
       about to make.
     - floorplan log; check-floorplan outline and spares items; the tree stage's gated net
       count
     - closed: run 21's floorplan reserves 46,593.8 um2 for the 12 x 10 grid, 113 groups
       are placed, and the trial's tree stage found 173 gated nets as in run 20
   * - DR-34
     - The instruction to the chip did not hold: one set_timing_derate command with both
       -early and -late is refused by OpenSTA, and an override without -cell_check
       leaves a chip's check derate on rlm's setup and hold arcs, which makes them
       optimistic.
     - high
     - The integration notes, section 7.4, give one command for each of -cell_delay and
       -cell_check, early and late, on the instance, and say that a check derate on
       rlm is optimistic.
     - none run: handoff-compare does not time the views under chip derates
     - open: instruction corrected, no check of it
   * - DR-35
     - Which file holds which check was not given, and a chip flow that reads one file per
       corner times hold with the late view's clock-to-output.
     - high
     - Both files hold the same setup, hold and clock tree path arcs and differ only in
       delay arcs (section 7.1). Section 7.4 says that a one-file flow reads the
       pair as two corners, the late view for setup only and the early view for hold
       only.
     - make handoff-compare (late view read with -max, early with -min)
     - passed on run 20's database and on run 23: no arc of the late or early views
       optimistic by more than 0.002 ns
   * - DR-36
     - The comparison times each arc only at the SDC's drivers and 20 fF, where the moved
       values fit by construction, and the derate's share grows with input slew.
     - medium
     - The figures are taken at every load of each table, at the middle of each interval
       and at 20 fF, and an interpolation guard moves points towards pessimism. The
       input slew dependence is not covered: the constraint arcs are scalar.
     - make handoff-compare at 20 fF
     - open for input slews away from the SDC's driver
   * - DR-37
     - A load swept in one session could be timed wrongly until the SPEF is read again.
     - medium
     - The 20 fF figure of each sweep is compared with the flat figure of a session of its
       own in make handoff-compare.
     - make handoff-compare
     - passed on run 20's database: no arc optimistic by more than 0.002 ns at 20 fF
   * - DR-38
     - Clock uncertainty, CRPR and pessimism were left to the reader, and a view that took
       in the uncertainty would pass the comparison, which fails on optimism only.
     - medium
     - Section 7.3 defines each figure (no uncertainty, no CRPR credit across rlm's clock
       pin). The comparison fails on an arc whose pessimism over the flat timing passes
       the derates' own share of it (flat less flat without OCV) by more than 0.002 ns,
       as it fails on optimism, and ``make compare-views-bad`` (in CI) sees it refuse a
       0.053 ns excess and a 0.009 ns optimism on figure files of its own.
     - make handoff-compare; make compare-views-bad
     - closed: on run 23 no arc passes the derates' share (largest excess -0.004 ns),
       largest pessimism +0.022 ns; make compare-views-bad passes in CI
   * - DR-39
     - The clock insertion that the chip balances to was not given; the derated clock tree
       path arcs are none of the mean arrivals from which the port budgets count.
     - medium
     - Section 7.4 says that the chip balances to the mean arrival at the interface
       registers of section 4, and that the clock tree path arcs are for reporting.
     - none
     - closed in the document
   * - DR-40
     - One corner per session was stated for write_timing_model only.
     - low
     - Each step of make handoff and make handoff-compare reads one corner in a session of
       its own (flow/handoff.mk). ``make handoff-compare-bad`` also writes the fast func
       view from a session that holds both corners (write_timing_model -scene fast) and
       must find its early clock-to-output of elem_ready optimistic by more than 0.2 ns.
     - make handoff-compare-bad
     - closed: on run 23 the view written with both corners gave elem_ready's early
       clock-to-output 4.020 ns optimistic, and make handoff-compare-bad passed
   * - DR-41
     - The hand-off lists and checks counted one view per mode and corner, and nothing held
       the two files of a pair to the same pins and arcs.
     - low
     - make handoff lists 20 views, and the comparison fails when a view lacks an arc of
       the raw view or holds one more, for both views of a pair. The flow's SPEF was
       compared once with the sign-off's on run 20's database (85,323 nets within
       1e-5).
     - make handoff; make handoff-compare
     - passed on run 20's database: 20 views listed, every arc of the raw view in both
       views of each pair
   * - DR-42
     - The spare plan's wording argued the pitch from density, did not say where changes
       are expected or why cells that serve no function yet are there, and left out
       that a spare register's reset is held asserted.
     - low
     - Section 14.2 reworded.
     - none (wording)
     - closed
   * - DR-43
     - In run 21 the second stage of u_regs/u_rx_ack_sync kept a hold miss on the
       dont-touch net from its first stage, which was fixed one row above it, 19.14 um
       away (15.4 um in run 20). Repair took the miss only to -0.013 ns. The two stages
       hung on different leaf nets of the tree.
     - high
     - The tree stage puts both stages of each synchronizer on one clock net (join or
       trade under the fanout limit, only between nets of the same gate, mux or port),
       the ECO's buffer copies keep them together, and the ECO's loop stops the stage
       when its last round leaves a miss (specification, section 11.4).
     - the tree stage's and the ECO's synchronizer lines; hold in the sign-off's slack
       check; make eco-loop-bad
     - closed: on run 23 all 42 synchronizer bits have both stages on one clock net, and
       the sign-off's hold is +0.021 ns (u_acc0_ram bist_addr[5], fast corner); make
       eco-loop-bad passes in CI
   * - DR-44
     - In run 22, 8 register clock pins of two gated banks saw 179.4 to 207.3 ps of
       slew at the typical corner against 150 ps (u_combiner/power_sum[10], [13] to
       [15] and u_regs/request_wdata[1], [10], [22], [23]). The tree builder had put
       their leaf buffers in a column up to 325 um from them, and the ECO left the nets
       as they were, since their sinks formed one group or the input net had no room
       for a copy.
     - high
     - Such a buffer now moves to the centre of its sinks, and its feeder is sized for
       the longer wire (specification, section 11.4).
     - the sign-off's clocks check
     - closed: run 23 moved 4 such buffers, and the worst clock-pin slew is 102.8 ps at
       the typical corner, no pin over
   * - DR-45
     - Run 22's clock report gave the apb tree's insertion in shift as 2.670 ns against
       2.7 ns, with four buf_1 pads (0.485 ns) of the tree stage on its scan_clk input
       while it was the latest tree; a trial of the same ECO with other reroutes gave
       0.06 ns more on the ECO's extraction.
     - medium
     - The latest tree gives back the pads ahead of its mux while it is 0.02 ns later
       than the other trees, in the first and second ECO rounds (specification,
       section 11.4).
     - make clock-report on the final database
     - closed: run 23's apb tree gave back one pad, and the clock report's insertion is
       2.599 ns at most (shift), apb 2.597 ns
   * - DR-46
     - The supply feed points in signoff/rlm.toml were those of release 1.2's die, and
       the die with the spare groups is wider and taller; run 22's power-sources check
       failed, and the sign-off's ir check ran on the old list.
     - medium
     - signoff/rlm.toml takes the feed points that scripts/power_sources.tcl gives for
       the new grid.
     - make power-sources in make signoff
     - closed: run 23's power-sources passed (300 VDD and 308 VSS feed points), and its
       ir check used them
   * - DR-47
     - Run 22's ECO ended after round 2 on +0.0017 ns of hold at
       u_regs/request_wdata[15]/SCD, where the round's own clock pads had moved the
       capture clock after the round's hold repair.
     - medium
     - The loop ends before its last round only with 0.01 ns of hold or more.
     - make eco-loop-bad (cases positive_hold, margin_hold, positive_hold_last); hold in
       the sign-off's slack check
     - closed: run 23's ECO ran a third round after +0.0064 ns and ended at +0.0206 ns;
       the sign-off's hold is +0.021 ns
   * - DR-48
     - The dsp agent's ``error`` bit is cleared at once by a dsp reset, while the apb
       side can still take the agent's acknowledge through its synchronizer for two
       apb_clk cycles. An access answered with PSLVERR just before a dsp reset can then
       end without PSLVERR and read zero.
     - low
     - ``error`` has no reset, as ``value`` already has none.
     - regs unit bench, a table access answered with an error and a dsp reset just
       after the apb side has taken the acknowledge
     - closed: the case fails on the RTL of commit 1b55eee and passes with the
       change; laid out in run 26 (release 1.4), which passed sign-off
   * - DR-49
     - An apb reset clears the apb side's request while the dsp agent still waits on a
       table for it (up to one window's read of the coefficient table). A TBL_DATA
       access started after the reset, within that wait, takes the aborted access's
       answer: it reads that word, and its own access is not made.
     - medium
     - The rx and dsp agents and ingest drive a busy level, synchronized into apb_clk
       with a reset value of 1, and the register file raises a request or starts an
       apply only once that side reads free (specification, section 10). The same
       cause could lose the default apply after a short apb reset, which the change
       covers too.
     - backpressure run, apb resets in a coefficient read's wait (verification plan,
       section 3.11); rst_apb run, short apb resets just after an apply is taken, with
       rx_clk slowed in three tries (section 3.12)
     - closed: the backpressure run fails at its first try on the RTL of release 1.4,
       and rst_apb in tries 1 and 2; both pass on release 1.5's RTL, laid out in
       run 28 (release 1.5), which passed sign-off
   * - DR-50
     - A coefficient table access also waits while the interpolator drains a window
       into the lanes' credits and while its issue stalls behind ``ind_ready`` low, so
       the wait of the interface document, section 2.2, holds only while ``ind_ready``
       is high.
     - low
     - None in this release. The access could also be taken in the drain, where the RAM
       is free.
     - none
     - open
   * - DR-51
     - Run 24's detailed routing left spare_r06c06_xor2_1/A off the wires of its tie net
       (spare_r06c06_tie_2), with 0 router violations reported. The timing ECO's
       extraction check after its first round stopped the flow on it.
     - medium
     - The eco stage extracts its saved database and routes each net with a partly
       annotated driver again on its guides. A net that keeps an open stops the stage.
     - trial of that section on run 24's eco.odb: 1 net found, 0 left after routing it
       again; the eco stage of run 25
     - closed: run 25's eco stage ran the check and found no net with an open
   * - DR-52
     - A repair round of the timing ECO kept the old guides of a net whose pins had
       moved, and the global router's incremental mode routed it on its old pins. Run
       25's round 1 put a hold buffer on coef_rdata[9] 200 um off its guides, the net
       shorted to the grid in 18 places, and the loop went on without counting the
       markers. Its round 2 gave a new pad the name of one given back in the same
       session, and the pad's net got no global route.
     - high
     - A net with a pin off its saved guides is routed anew under a new name. Nets
       named by a round's markers are routed anew once, and a marker left after that
       stops the stage. New pads are numbered past every pad of the database. After
       routing, each net routed anew takes its own name back (commit 0593256).
     - run 25's timing ECO, second attempt: 143, 18 and 2 nets off their guides in
       rounds 1 to 3, 0 router violations after each round; run 26's ECO and the
       sign-off's structure, equiv and gatesim checks on its final netlist
     - closed: run 26's ECO routed 42 and 3 nets anew in its two rounds with 0 router
       violations, the nets took their names back, and the sign-off's structure,
       equiv and gatesim checks passed on its final netlist (runs/run26.rst). Run 25
       had written three port nets so renamed unconnected
   * - DR-53
     - The eco stage (flow/eco.tcl) reads the router's markers as Tcl lists, which
       drops the backslashes of a bus bit's net name, so that such a net named by a
       marker of detailed routing is not found and not routed again.
     - low
     - None in this release. The timing ECO's marker list splits the sources as text.
     - none
     - open: run 25's detailed routing left no marker, so the stage had none to read
   * - DR-54
     - The tree builder put a leaf group of the dsp register tree, beside
       clkbuf_2_1_0_clk_dsp_root_regs near (600, 900), into a branch whose buffers
       stand near (400 to 500, 1260), a detour of about 750 um. Its registers
       (u_acc1_ram, u_coef_ram) arrive at 2.831 ns, and the ECO's pads bring the early
       groups up toward them.
     - high
     - The routed wire ran round the end of the acc1 and coef row of SRAM halos,
       whose channels are about 20 um wide. The tree stage now mends tree nets that
       such a row parts (specification, section 11.4; flow/clock_tree.tcl,
       unwall_tree_nets): a load across a row from its driver's other loads moves to
       a net of the same level on its side, and a buffer across a row from all its
       loads moves to them, with a copy of its feeder driving it alone.
     - own clock report, insertion limit 2.7 ns; the tree stage's count of tree wires
       across a row (trial on run 25's placement: 29 before, 15 after)
     - closed: run 26's tree stage left 15 of 29 walled wires, none to a leaf group
       like run 25's; its dsp insertion is 2.592 ns and the latest in shift 2.585 ns
       (run 25: 2.831 and 2.825 ns), CLOCK PASS (runs/run26.rst, section 4)
   * - DR-55
     - Five clock pins on the leaf net of u_regs/request_clk that also clocks the new
       request words (request_table, request_index) read 340.2 ps of slew at the
       typical corner. The sinks span about 200 um, and the leaf buffer that the
       ECO's round 1 moved to them stands 67 um from that place in the final
       database.
     - medium
     - The leaf's registers stood above and below u_coef_ram. The same tree-stage
       step moves request_table and request_index[0] to a leaf net above the SRAM.
       The ECO no longer moves or copies a buffer into an SRAM's halo: round 1 had
       moved this one there, and legalization put it back 67 um away.
     - sign-off clocks, slew at the typical corner
     - closed: on run 26 the worst clock-pin slew at the typical corner is 104.16 ps,
       0 of 9,829 pins over 150 ps (run 25: 340.2 ps). The leaf that kept the three
       registers below the SRAM still routed 523 um for a half perimeter of 157 um
   * - DR-56
     - The sign-off's ``[[retimed]]`` list named btbl_wdata as a register that the
       netlist lacks, as release 1.3's netlist did. Synthesis of the mended RTL keeps
       btbl_wdata[0] to [14] and ctbl_wdata[15] of the equal pairs instead, and the
       release sign-off on run 26 found ctbl_wdata[0] to [14] without a partner and
       failed rtl, although the sign-off of make signoff had passed it.
     - medium
     - The list names ctbl_wdata[0] to [14] and btbl_wdata[15] (commit aad0dfb).
       The list has to be read again on every new netlist.
     - release sign-off, rtl check
     - closed: the release sign-off with the new list passed rtl 7 of 7 and ended in
       SIGNOFF PASS rlm: 30 passed
   * - DR-57
     - The global routing stage of run 29's first attempt stopped with DPL-0033:
       repair had sized the synchronizer stage u_regs/u_rx_agent/u_request_sync/q,
       which the placement stage fixes (FIRM), from sdfrbpq_1 to sdfrbpq_2 into the
       FIRM spare beside it, and the legalizer moves no FIRM cell.
     - high
     - Before each legalization after a repair, in global routing and in each round
       of the timing ECO, a FIRM cell that overlaps another one is handed to the
       legalizer, unless it is a spare, and fixed again afterwards
       (flow/firm_cells.tcl; specification, section 11.4).
     - global routing stage, check_placement; sign-off placement and synchronizer
       distance
     - closed: run 29's global routing released that one flop and passed
       check_placement; the sign-off's placement check passed on runs 29 and 30
   * - DR-58
     - Five register clock pins of clkbuf_3_3__f, a leaf of u_regs/u_dsp_agent's
       start_clk tree, read 309.1 ps of slew at the typical corner in run 29. The
       timing ECO had moved the leaf to the centre of sinks that stand in two groups
       about 200 um apart, because its input net had no room for a copy.
     - high
     - The stage eco_pins after the timing ECO moves the two upper pins to the leaf
       clkbuf_3_1__f beside them (flow/eco_pins.tcl; specification, section 11.4).
       The stage is written for this layout. The ECO's move to the centre of two
       far groups, and the slew after such a move, are not judged by the ECO.
     - sign-off clocks, slew at the typical corner
     - closed: on run 30 the worst clock-pin slew at the typical corner is 108.31 ps,
       0 of 9,839 pins over 150 ps (run 29: 309.1 ps, five over), and the sign-off
       passed (runs/run30.rst). The ECO's move itself is unchanged, so another layout
       can meet the same case
