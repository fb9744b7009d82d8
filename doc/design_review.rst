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
section 3), and DR-22 from the report of the sign-off rtl check on run 18. The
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
