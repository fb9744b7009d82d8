.. ------------------------------------------------------------------
.. power.rst
.. Power of rlm on the workload run, by part, enable duty and clock tree
.. ------------------------------------------------------------------

==================================
Power on the workload, release 1.1
==================================

Release 1.1 takes 97.63 mW on the locked workload run (run 16,
runs/run16.rst), most of it in the dsp_clk tree and the clock pins of
registers that hold their value; no register is clock-gated. This record
gives the power by part, the enable duty of each register bank on the
same workload, and the clock tree, for the choice of functional clock
gates.

1 Power by part
===============

The power by part below is that of release 1.1's layout. Commit c669d89 was
built again from a clean clone to GDS on 2026-12-22 (``make flow-gds``, the
same stages and thread counts as run 16), and the sign-off power check was run
alone on it::

    signoff run signoff/rlm.toml --only power -j 4 --out build/signoff/power
    make power-parts POWER_DIR=build/signoff/power

It gave ``power_mw=97.633``, run 16's figure to the last digit.
scripts/power_parts.py sorts the check's instance table (power/instances.tsv)
into the parts below by instance and cell name, and fails unless they add up to
the check's power_mw; ``make power-parts-bad`` shows it refusing its cases.

============================  =======  =========
Part                          mW       Instances
============================  =======  =========
Clock wire repeaters          0.06     3
Tree leaf buffers, dsp        37.58    1,579
Tree upper buffers, dsp       4.35     91
Tree buffers, rx and apb      4.69     365
Tree pads and dummy loads     3.58     956
Registers                     39.78    9,828
SRAM macros                   3.47     8
Other cells                   4.12     210,408
Total                         97.63    223,238
============================  =======  =========

Every tree buffer is a buf_16. The dsp leaf buffers (1,179 of the first cluster
level and 400 of the second) drive 7 or 8 sinks of 30 to 36 fF, a load for a
buf_4. Register power is mostly that of clock pins: of the 9,933 flop bits of
the RTL, 7,687 load through an enable, at a bit-weighted mean duty of 0.054
(section 2). Other cells are the logic, hold buffers, tie and filler cells.

2 Enable duty on the workload
=============================

The duty of a bank is the fraction of its clock's cycles in which it
loads: its enable is active at the rising edge (for a flop whose
synchronous reset overrides the enable, or the reset is). A bank is the
flop bits of one module instance with the same clock and the same enable
function. The RTL is that of commit c669d89 (HEAD of main, release 1.1's
RTL), exported and measured with::

    mkdir -p /tmp/rlm-c669d89 && git archive c669d89 rtl | tar -x -C /tmp/rlm-c669d89
    make enable-duty DUTY_SRC=/tmp/rlm-c669d89

scripts/enable_duty/ (README.md there) reads the RTL with its hierarchy
kept (read_slang, proc, opt, opt_dff, arrays as registers with one enable
per word), merges the enable nets that are the same function (freduce),
and simulates the flat generic netlist with the locked bench
(tb/rlm_tb.sv, ``+verilator+seed+1 +test=workload +period_ns=8.695``,
tb/Makefile's Verilator options). A probe bound into rlm counts, at each
edge, each clock's cycles, each bank's loads and each SRAM port's selects,
over the whole run (0 to 745 us). The RTL and the netlist runs both ended
in BENCH PASS with the same figures (elem_stall_cycles 0, interp_cycles
4608); every enable net of a bank counted the bank's loads. The cycles
counted are 85,634 of clk_dsp_root and dsp_clk, 45,748 of clk_rx_root and
rx_clk, and 29,784 of clk_apb_root. A check in the RTL simulation itself
gave the same counts for the interp queues' push, the fill unit's
products, the noise table's writes and the seven single-port SRAM
selects.

The whole table, one row per bank with its clock, enable, register names
and counts, is build/duty/duty.tsv, each flop bit is in build/duty/flops.tsv,
and build/duty/summary.txt has the totals. ``make enable-duty-bad`` shows
the script refusing its bad cases (tests/cases/duty/).

2.1 Banks of 16 bits or more
----------------------------

Sorted by unit and bits. The bank is named by its instance below the unit
and its registers; words of an array by their index. The enable is the
RTL expression that the netlist gives, with the source line of its
nearest cell; ``(none)`` is a bank without an enable, which loads in every
cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 30 6 44 8

   * - Unit
     - Bank
     - Bits
     - Enable
     - Duty
   * - u_acc0_ram
     - ``bist_addr bist_board bist_even bist_men bist_ren +8 more``
     - 67
     - ``(none)``
     - 1.0000
   * - u_acc1_ram
     - ``bist_addr bist_board bist_even bist_men bist_ren +8 more``
     - 67
     - ``(none)``
     - 1.0000
   * - u_bler_ram
     - ``bist_addr bist_board bist_even bist_men bist_ren +8 more``
     - 35
     - ``(none)``
     - 1.0000
   * - u_coef_ram
     - ``bist_addr bist_board bist_even bist_men bist_ren +8 more``
     - 51
     - ``(none)``
     - 1.0000
   * - u_combiner
     - ``noise_table[0]``
     - 432
     - ``noise_valid && ~hdr_half @rlm_combiner.sv:1057``
     - 0.0019
   * - u_combiner
     - ``noise_table[1]``
     - 432
     - ``noise_valid && hdr_half @rlm_combiner.sv:1057``
     - 0.0019
   * - u_combiner
     - ``u_cordic: angle shift_stage[0..5] out_shift tag valid +2 more``
     - 414
     - ``(none)``
     - 1.0000
   * - u_combiner
     - ``noise_value freq_step acc_en acc_we angle_request +39 more``
     - 376
     - ``(none)``
     - 1.0000
   * - u_combiner
     - ``correlation_i correlation_q prb_correlation_i prb_correlation_q``
     - 132
     - ``correlation_valid @rlm_combiner.sv:912``
     - 0.0149
   * - u_combiner
     - ``sf_cfg``
     - 112
     - ``sf_fire @rlm_combiner.sv:587``
     - 0.0001
   * - u_combiner
     - ``win_cfg``
     - 112
     - ``hand_over @rlm_combiner.sv:551``
     - 0.0001
   * - u_combiner
     - ``detector_index detector_first detector_prb_first multiplicand[0..1] multiplier[2..3]``
     - 64
     - ``e_valid @rlm_combiner.sv:785``
     - 0.0299
   * - u_combiner
     - ``multiplicand[2..3] multiplier[0..1]``
     - 56
     - ``e_valid || detector_valid @rlm_combiner.sv:785``
     - 0.0448
   * - u_combiner
     - ``acc_wdata``
     - 48
     - ``~rotator_valid && ~clear && e_valid @rlm_combiner.sv:785``
     - 0.0299
   * - u_combiner
     - ``freq theta_next``
     - 48
     - ``clear || gain_valid @rlm_combiner.sv:254``
     - 0.0012
   * - u_combiner
     - ``queue_data[0]``
     - 32
     - ``take_nbr && (~queue_write[0] & ~queue_write[1]) @rlm_combiner.sv:359``
     - 0.0149
   * - u_combiner
     - ``queue_data[1]``
     - 32
     - ``take_nbr && (queue_write[0] & ~queue_write[1]) @rlm_combiner.sv:359``
     - 0.0149
   * - u_combiner
     - ``queue_data[2]``
     - 32
     - ``take_nbr && (~queue_write[0] & queue_write[1]) @rlm_combiner.sv:359``
     - 0.0149
   * - u_combiner
     - ``queue_data[3]``
     - 32
     - ``take_nbr && (queue_write[0] & queue_write[1]) @rlm_combiner.sv:359``
     - 0.0149
   * - u_combiner
     - ``sp_wdata``
     - 32
     - ``(~(take_own && hdr_s[1])) && ~clear && (e_valid && !e_tag[14]) @rlm_combiner.sv:893``
     - 0.0149
   * - u_combiner
     - ``word``
     - 32
     - ``in_ready @rlm_combiner.sv:285``
     - 0.9993
   * - u_combiner
     - ``e_tag e_q``
     - 30
     - ``rotator_imag @rlm_combiner.sv:785``
     - 0.0299
   * - u_combiner
     - ``sum_index power_sum``
     - 30
     - ``power_valid @rlm_combiner.sv:912``
     - 0.0149
   * - u_combiner
     - ``prb_power[0]``
     - 27
     - ``sum_valid && ~sum_index[2] @rlm_combiner.sv:912``
     - 0.0075
   * - u_combiner
     - ``prb_power[1]``
     - 27
     - ``sum_valid && sum_index[2] @rlm_combiner.sv:912``
     - 0.0075
   * - u_combiner
     - ``rotator_cos_operand rotator_sin_operand``
     - 24
     - ``take_own || rotator_valid @rlm_combiner.sv:359``
     - 0.0598
   * - u_combiner
     - ``rotator_sin rotator_cos``
     - 24
     - ``clear || lookup_valid @rlm_combiner.sv:254``
     - 0.0012
   * - u_combiner
     - ``theta``
     - 24
     - ``clear || (take_start || take_header) @rlm_combiner.sv:254``
     - 0.0012
   * - u_combiner
     - ``wcfg[92:84,82:68]``
     - 24
     - ``~clear && take_config && (config_index == 2) @rlm_combiner.sv:359``
     - 0.0001
   * - u_combiner
     - ``wcfg[111:93,83]``
     - 20
     - ``~clear && take_config && (config_index == 1) @rlm_combiner.sv:359``
     - 0.0001
   * - u_combiner
     - ``product_tag``
     - 16
     - ``rotator_valid @rlm_combiner.sv:785``
     - 0.0299
   * - u_combiner
     - ``resync_count``
     - 16
     - ``out_of_sequence || (flush && !flush_previous) @rlm_combiner.sv:277``
     - 0.0000
   * - u_combiner
     - ``rotator_tag``
     - 16
     - ``take_own @rlm_combiner.sv:359``
     - 0.0299
   * - u_combiner
     - ``wcfg[19:4]``
     - 16
     - ``~|... && ~clear && take_config @rlm_combiner.sv:359``
     - 0.0001
   * - u_combiner
     - ``wcfg[35:20]``
     - 16
     - ``~clear && take_config && (config_index == 5) @rlm_combiner.sv:359``
     - 0.0001
   * - u_combiner
     - ``wcfg[51:36]``
     - 16
     - ``~clear && take_config && (config_index == 4) @rlm_combiner.sv:359``
     - 0.0001
   * - u_combiner
     - ``wcfg[67:52]``
     - 16
     - ``~clear && take_config && (config_index == 3) @rlm_combiner.sv:359``
     - 0.0001
   * - u_est0_ram
     - ``bist_addr bist_board bist_even bist_men bist_ren +8 more``
     - 52
     - ``(none)``
     - 1.0000
   * - u_est1_ram
     - ``bist_addr bist_board bist_even bist_men bist_ren +8 more``
     - 52
     - ``(none)``
     - 1.0000
   * - u_ingest
     - ``u_gold: x1_run x2_run``
     - 124
     - ``load || advance @rlm_ingest_gold.sv:197``
     - 0.0289
   * - u_ingest
     - ``gen cfg_next``
     - 120
     - ``take @rlm_ingest.sv:228``
     - 0.0000
   * - u_ingest
     - ``u_gold: x1_work x2_work``
     - 62
     - ``(state == 3) || (state == 2) @rlm_ingest_gold.sv:132``
     - 0.0433
   * - u_ingest
     - ``u_writer: slots[0]``
     - 50
     - ``push && (~write_pointer[0] & ~write_pointer[1]) & (~write_pointer[2] & ~write_pointer[3]) @rlm_ingest_writer.sv:96``
     - 0.0168
   * - u_ingest
     - ``u_writer: slots[1]``
     - 50
     - ``push && (write_pointer[0] & ~write_pointer[1]) & (~write_pointer[2] & ~write_pointer[3]) @rlm_ingest_writer.sv:96``
     - 0.0168
   * - u_ingest
     - ``u_writer: slots[2]``
     - 50
     - ``push && (~write_pointer[0] & write_pointer[1]) & (~write_pointer[2] & ~write_pointer[3]) @rlm_ingest_writer.sv:96``
     - 0.0168
   * - u_ingest
     - ``u_writer: slots[3]``
     - 50
     - ``push && (write_pointer[0] & write_pointer[1]) & (~write_pointer[2] & ~write_pointer[3]) @rlm_ingest_writer.sv:96``
     - 0.0168
   * - u_ingest
     - ``u_writer: slots[4]``
     - 50
     - ``push && (~write_pointer[0] & ~write_pointer[1]) & (write_pointer[2] & ~write_pointer[3]) @rlm_ingest_writer.sv:96``
     - 0.0168
   * - u_ingest
     - ``u_writer: slots[5]``
     - 50
     - ``push && (write_pointer[0] & ~write_pointer[1]) & (write_pointer[2] & ~write_pointer[3]) @rlm_ingest_writer.sv:96``
     - 0.0168
   * - u_ingest
     - ``u_writer: slots[6]``
     - 50
     - ``push && (~write_pointer[0] & write_pointer[1]) & (write_pointer[2] & ~write_pointer[3]) @rlm_ingest_writer.sv:96``
     - 0.0168
   * - u_ingest
     - ``u_writer: slots[7]``
     - 50
     - ``push && (write_pointer[0] & write_pointer[1]) & (write_pointer[2] & ~write_pointer[3]) @rlm_ingest_writer.sv:96``
     - 0.0168
   * - u_ingest
     - ``u_writer: slots[8]``
     - 50
     - ``push && (~write_pointer[0] & ~write_pointer[1]) & (~write_pointer[2] & write_pointer[3]) @rlm_ingest_writer.sv:96``
     - 0.0168
   * - u_ingest
     - ``u_writer: slots[9]``
     - 50
     - ``push && (write_pointer[0] & ~write_pointer[1]) & (~write_pointer[2] & write_pointer[3]) @rlm_ingest_writer.sv:96``
     - 0.0168
   * - u_ingest
     - ``slot0``
     - 48
     - ``(take_element && !held) || pop @rlm_ingest.sv:187``
     - 0.6002
   * - u_ingest
     - ``slot1``
     - 48
     - ``take_element && (({sub(...), sub(...)}) == 1) @rlm_ingest.sv:190``
     - 0.0000
   * - u_ingest
     - ``window_own_pci window_n1_pci window_n1_en window_n2_pci window_n2_en +2 more``
     - 45
     - ``window_start @rlm_ingest.sv:229``
     - 0.0002
   * - u_ingest
     - ``event_first event_s_odd event_mod3 event_odd event_pilot +1 more``
     - 42
     - ``emit @rlm_ingest.sv:246``
     - 0.1679
   * - u_ingest
     - ``u_writer: wr_data``
     - 32
     - ``advance @rlm_ingest_writer.sv:188``
     - 0.1701
   * - u_ingest
     - ``u_gold: x1_ready``
     - 31
     - ``cell_done @rlm_ingest_gold.sv:107``
     - 0.0028
   * - u_ingest
     - ``u_gold: x2_ready[0]``
     - 31
     - ``cell_done && (~cell_index[0] & ~cell_index[1]) @rlm_ingest_gold.sv:107``
     - 0.0009
   * - u_ingest
     - ``u_gold: x2_ready[1]``
     - 31
     - ``cell_done && (cell_index[0] & ~cell_index[1]) @rlm_ingest_gold.sv:107``
     - 0.0009
   * - u_ingest
     - ``u_gold: x2_ready[2]``
     - 31
     - ``cell_done && (~cell_index[0] & cell_index[1]) @rlm_ingest_gold.sv:107``
     - 0.0009
   * - u_ingest
     - ``u_gold: c_init[27:1]``
     - 27
     - ``state == 1 @rlm_ingest_gold.sv:125``
     - 0.0028
   * - u_ingest
     - ``header_word[31:13]``
     - 19
     - ``symbol_begin && begin_written @rlm_ingest.sv:367``
     - 0.0009
   * - u_ingest
     - ``short_count``
     - 16
     - ``pad && !short_before @rlm_ingest.sv:308``
     - 0.0000
   * - u_ingest
     - ``stray_count``
     - 16
     - ``(head_valid && stray) && !stray_run @rlm_ingest.sv:311``
     - 0.0000
   * - u_interf
     - ``closing context_half context_s count fetch_index +14 more``
     - 162
     - ``(none)``
     - 1.0000
   * - u_interf
     - ``update_neighbor update_last update_sum update_old``
     - 45
     - ``group_ready @rlm_interf.sv:393``
     - 0.0019
   * - u_interf
     - ``head``
     - 35
     - ``pop || (push && (!({sub(...), sub(...), sub(...)}))) @rlm_interf.sv:164``
     - 0.0849
   * - u_interf
     - ``queue[104:70]``
     - 35
     - ``pop || (push && (2 == ({sub(...), sub(...), sub(...)}))) @rlm_interf.sv:164``
     - 0.0602
   * - u_interf
     - ``queue[139:105]``
     - 35
     - ``push && (3 == ({sub(...), sub(...), sub(...)})) @rlm_interf.sv:137``
     - 0.0000
   * - u_interf
     - ``queue[69:35]``
     - 35
     - ``pop || (push && (1 == ({sub(...), sub(...), sub(...)}))) @rlm_interf.sv:164``
     - 0.0761
   * - u_interf
     - ``average[0][119:96]``
     - 24
     - ``update_select[11] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][143:120]``
     - 24
     - ``update_select[10] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][167:144]``
     - 24
     - ``update_select[9] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][191:168]``
     - 24
     - ``update_select[8] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][215:192]``
     - 24
     - ``update_select[7] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][239:216]``
     - 24
     - ``update_select[6] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][23:0]``
     - 24
     - ``update_select[15] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][263:240]``
     - 24
     - ``update_select[5] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][287:264]``
     - 24
     - ``update_select[4] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][311:288]``
     - 24
     - ``update_select[3] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][335:312]``
     - 24
     - ``update_select[2] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][359:336]``
     - 24
     - ``update_select[1] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][383:360]``
     - 24
     - ``update_select[0] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][47:24]``
     - 24
     - ``update_select[14] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][71:48]``
     - 24
     - ``update_select[13] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[0][95:72]``
     - 24
     - ``update_select[12] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][119:96]``
     - 24
     - ``update_select[27] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][143:120]``
     - 24
     - ``update_select[26] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][167:144]``
     - 24
     - ``update_select[25] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][191:168]``
     - 24
     - ``update_select[24] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][215:192]``
     - 24
     - ``update_select[23] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][239:216]``
     - 24
     - ``update_select[22] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][23:0]``
     - 24
     - ``update_select[31] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][263:240]``
     - 24
     - ``update_select[21] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][287:264]``
     - 24
     - ``update_select[20] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][311:288]``
     - 24
     - ``update_select[19] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][335:312]``
     - 24
     - ``update_select[18] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][359:336]``
     - 24
     - ``update_select[17] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][383:360]``
     - 24
     - ``update_select[16] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][47:24]``
     - 24
     - ``update_select[30] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][71:48]``
     - 24
     - ``update_select[29] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``average[1][95:72]``
     - 24
     - ``update_select[28] @rlm_interf.sv:393``
     - 0.0001
   * - u_interf
     - ``factor_a factor_b``
     - 24
     - ``issue || stage1[9] @rlm_interf.sv:212``
     - 0.1196
   * - u_interf
     - ``group_sum group_id group_last``
     - 24
     - ``fetch_valid[2] @rlm_interf.sv:393``
     - 0.0149
   * - u_interf
     - ``previous_i[0] previous_q[0]``
     - 24
     - ``pop && (~head[9] & ~head[10]) @rlm_interf.sv:164``
     - 0.0149
   * - u_interf
     - ``previous_i[1] previous_q[1]``
     - 24
     - ``pop && (head[9] & ~head[10]) @rlm_interf.sv:164``
     - 0.0149
   * - u_interf
     - ``previous_i[2] previous_q[2]``
     - 24
     - ``pop && (~head[9] & head[10]) @rlm_interf.sv:164``
     - 0.0149
   * - u_interf
     - ``previous_i[3] previous_q[3]``
     - 24
     - ``pop && (head[9] & head[10]) @rlm_interf.sv:164``
     - 0.0149
   * - u_interf
     - ``product_i``
     - 24
     - ``issue_history[1] @rlm_interf.sv:169``
     - 0.0598
   * - u_interf
     - ``close_enable close_fresh close_pci``
     - 22
     - ``close_start @rlm_interf.sv:324``
     - 0.0001
   * - u_interf
     - ``tracked_pci``
     - 18
     - ``(closing && update_ready) && update_last @rlm_interf.sv:384``
     - 0.0001
   * - u_interf
     - ``ivar_wdata``
     - 16
     - ``~clear && stage4[9] @rlm_interf.sv:251``
     - 0.0598
   * - u_interp
     - ``gen_lane[0].u_lane: pilot_im pilot_re prod_ii prod_ir prod_ri +3 more``
     - 226
     - ``(none)``
     - 1.0000
   * - u_interp
     - ``coef_4 coef_en coef_we credit ctbl_ack +41 more``
     - 91
     - ``(none)``
     - 1.0000
   * - u_interp
     - ``u_fill: iacc_en pilot_valid prod_first prod_high prod_low +7 more``
     - 85
     - ``(none)``
     - 1.0000
   * - u_interp
     - ``gen_lane[0].u_lane: acc_re acc_im``
     - 74
     - ``acc_en``
     - 0.5381
   * - u_interp
     - ``u_fill: sum_re sum_im sum_port sum_slot``
     - 55
     - ``tag_valid[0] && tag_word[0] @rlm_interp_fill.sv:179``
     - 0.0149
   * - u_interp
     - ``u_fill: first_word``
     - 48
     - ``tag_valid[0] && !tag_word[0] @rlm_interp_fill.sv:165``
     - 0.0149
   * - u_interp
     - ``gen_queue[0].u_queue: entry[0]``
     - 40
     - ``push && ~write_point @rlm_interp_queue.sv:55``
     - 0.0112
   * - u_interp
     - ``gen_queue[0].u_queue: entry[1]``
     - 40
     - ``push && write_point @rlm_interp_queue.sv:55``
     - 0.0112
   * - u_interp
     - ``gen_queue[1].u_queue: entry[0]``
     - 40
     - ``push && ~write_point @rlm_interp_queue.sv:55``
     - 0.0112
   * - u_interp
     - ``gen_queue[1].u_queue: entry[1]``
     - 40
     - ``push && write_point @rlm_interp_queue.sv:55``
     - 0.0112
   * - u_interp
     - ``u_fill: pilot_port pilot_slot pilot_data``
     - 37
     - ``prod_second @rlm_interp_fill.sv:190``
     - 0.0149
   * - u_interp
     - ``coef_wdata``
     - 32
     - ``table_accept @rlm_interp.sv:852``
     - 0.0060
   * - u_interp
     - ``est_wdata[0]``
     - 32
     - ``pop[1] || sp_hit[1] @rlm_interp.sv:754``
     - 0.0374
   * - u_interp
     - ``est_wdata[1]``
     - 32
     - ``pop[0] || sp_hit[0] @rlm_interp.sv:754``
     - 0.0374
   * - u_interp
     - ``window[0][127:96]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][159:128]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][191:160]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][223:192]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][255:224]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][287:256]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][319:288]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][31:0]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0005
   * - u_interp
     - ``window[0][351:320]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][383:352]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][415:384]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][63:32]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[0][95:64]``
     - 32
     - ``pilot_valid && (~pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][127:96]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][159:128]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][191:160]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][223:192]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][255:224]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][287:256]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][319:288]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][31:0]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0005
   * - u_interp
     - ``window[1][351:320]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][383:352]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][415:384]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][63:32]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``window[1][95:64]``
     - 32
     - ``pilot_valid && (pilot_port && (... & ...) & (... & ...)) @rlm_interp.sv:648``
     - 0.0006
   * - u_interp
     - ``gen_lane[0].u_lane: estimate``
     - 32
     - ``done``
     - 0.0448
   * - u_interp
     - ``pend_num pend_pci pend_reps``
     - 25
     - ``win_done``
     - 0.0001
   * - u_interp
     - ``u_fill: operand``
     - 25
     - ``second || sum_valid @rlm_interp_fill.sv:190``
     - 0.0299
   * - u_interp
     - ``trial[8:1] recip``
     - 24
     - ``wstate == 1 | reset start @rlm_interp.sv:287``
     - 0.0020
   * - u_interp
     - ``half divisor est_num``
     - 18
     - ``start @rlm_interp.sv:272``
     - 0.0001
   * - u_interp
     - ``interp_cycles``
     - 16
     - ``((wstate == 3) && credits_full) && !clear @rlm_interp.sv:844``
     - 0.0001
   * - u_interp
     - ``span``
     - 16
     - ``((counting || issue) && (span != 65535) || prep_last) && ((wstate == 2) || prep_last) @rlm_interp.sv:835``
     - 0.5382
   * - u_interp
     - ``u_fill: pilot_re``
     - 16
     - ``prod_first @rlm_interp_fill.sv:190``
     - 0.0149
   * - u_ivar_ram
     - ``bist_addr bist_board bist_even bist_men bist_ren +8 more``
     - 35
     - ``(none)``
     - 1.0000
   * - u_mapper
     - ``bler_en bler_we btbl_ack estimate_fill estimate_head +9 more``
     - 263
     - ``(none)``
     - 1.0000
   * - u_mapper
     - ``partial product``
     - 112
     - ``multiply @rlm_mapper.sv:462``
     - 0.0764
   * - u_mapper
     - ``pending[179:90]``
     - 90
     - ``(sf_done && ((pending_count != 2) || record_push)) && (sub(...) && (({0, sub(...), sub(...)}) < 2)) @rlm_mapper.sv:221``
     - 0.0001
   * - u_mapper
     - ``estimate_queue[127:64]``
     - 64
     - ``estimate_push && (sub(...) && (({0, sub(...), sub(...)}) < 2)) @rlm_mapper.sv:315``
     - 0.0133
   * - u_mapper
     - ``interference noise term_overflow term_index term_shift``
     - 61
     - ``advance && (phase == 2) @rlm_mapper.sv:565``
     - 0.0152
   * - u_mapper
     - ``output_queue[127:125,123:96,88:64]``
     - 56
     - ``record_push && (sub(...) && (({0, sub(...), sub(...)}) < 2)) @rlm_mapper.sv:720``
     - 0.0000
   * - u_mapper
     - ``average1 average2``
     - 46
     - ``advance && (phase == 1) @rlm_mapper.sv:512``
     - 0.0152
   * - u_mapper
     - ``power``
     - 33
     - ``(advance && (phase != 2)) || (state == 2) && (tail_step == 4) @rlm_mapper.sv:505``
     - 0.0608
   * - u_mapper
     - ``factor_a[12:0] factor_b``
     - 29
     - ``(advance && (phase == 4)) || (state == 2) && (tail_step == 1) || advance @rlm_mapper.sv:630``
     - 0.0760
   * - u_mapper
     - ``denominator[28:1]``
     - 28
     - ``(advance && (phase == 3)) || run_end @rlm_mapper.sv:520``
     - 0.0153
   * - u_mapper
     - ``sinr term``
     - 26
     - ``advance && (phase == 3) @rlm_mapper.sv:368``
     - 0.0152
   * - u_mapper
     - ``wsum``
     - 24
     - ``(advance && (phase == 4)) && stage_c | reset !state @rlm_mapper.sv:630``
     - 0.9372
   * - u_mapper
     - ``er_addr estimate_issued estimate_residue``
     - 18
     - ``(state != 1) || estimate_take @rlm_mapper.sv:395``
     - 0.9385
   * - u_mapper
     - ``bler_wdata``
     - 16
     - ``~table_read && table_access @rlm_mapper.sv:787``
     - 0.0060
   * - u_mapper
     - ``record[11:0] record_count[15:12]``
     - 16
     - ``record_push @rlm_mapper.sv:720``
     - 0.0001
   * - u_regs
     - ``cfg``
     - 116
     - ``(apply_copy || apply_write) && !apply_state && apply_queued @rlm_regs.sv:408``
     - 0.0000
   * - u_regs
     - ``u_dsp_agent: ctbl_wdata btbl_we btbl_addr btbl_wdata``
     - 57
     - ``start @rlm_regs_dsp_agent.sv:60``
     - 0.0120
   * - u_regs
     - ``request_select request_write request_wdata``
     - 36
     - ``(!state && apb_psel) && remote @rlm_regs.sv:331``
     - 0.0345
   * - u_regs
     - ``apb_prdata apb_pslverr``
     - 33
     - ``&... @rlm_regs.sv:259``
     - 0.0353
   * - u_regs
     - ``staged[31:0]``
     - 32
     - ``((finish && apb_pwrite) && !apb_pslverr) && (word == 8) @rlm_regs.sv:347``
     - 0.0000
   * - u_regs
     - ``staged[63:32]``
     - 32
     - ``((finish && apb_pwrite) && !apb_pslverr) && (word == 7) @rlm_regs.sv:347``
     - 0.0000
   * - u_regs
     - ``u_dsp_agent: value``
     - 32
     - ``(btbl_req && btbl_ack) || (ctbl_req && ctbl_ack) || start @rlm_regs_dsp_agent.sv:133``
     - 0.0240
   * - u_regs
     - ``staged[98:79]``
     - 20
     - ``((finish && apb_pwrite) && !apb_pslverr) && (word == 5) @rlm_regs.sv:347``
     - 0.0000
   * - u_regs
     - ``staged[115:99]``
     - 17
     - ``((finish && apb_pwrite) && !apb_pslverr) && (word == 4) @rlm_regs.sv:347``
     - 0.0000
   * - u_regs
     - ``u_rx_agent: value``
     - 16
     - ``request_seen && !ack @rlm_regs_rx_agent.sv:42``
     - 0.0000
   * - u_xbuf
     - ``prefetch_count ram_b_addr ram_b_en rd_follow rd_request +4 more``
     - 34
     - ``(none)``
     - 1.0000
   * - u_xbuf
     - ``prefetch[0]``
     - 32
     - ``returning[0] && (~prefetch_tail[0] & ~prefetch_tail[1]) @rlm_xbuf.sv:234``
     - 0.0227
   * - u_xbuf
     - ``prefetch[1]``
     - 32
     - ``returning[0] && (prefetch_tail[0] & ~prefetch_tail[1]) @rlm_xbuf.sv:234``
     - 0.0227
   * - u_xbuf
     - ``prefetch[2]``
     - 32
     - ``returning[0] && (~prefetch_tail[0] & prefetch_tail[1]) @rlm_xbuf.sv:234``
     - 0.0227
   * - u_xbuf
     - ``prefetch[3]``
     - 32
     - ``returning[0] && (prefetch_tail[0] & prefetch_tail[1]) @rlm_xbuf.sv:234``
     - 0.0227
   * - u_xbuf
     - ``ram_a_wdata``
     - 32
     - ``write @rlm_xbuf.sv:173``
     - 0.1701
   * - u_xbuf
     - ``ram_a_addr ram_a_en read_gray_view[7:0] read_view[8] wr_follow +2 more``
     - 29
     - ``(none)``
     - 1.0000
   * - u_xbuf
     - ``u_read_gray_sync: chain[8:0] q``
     - 18
     - ``(none)``
     - 1.0000
   * - u_xbuf
     - ``u_write_gray_sync: chain[8:0] q``
     - 18
     - ``(none)``
     - 1.0000
   * - u_xbuf_ram
     - ``addr_compare addr_sample bist_a_men bist_a_ren bist_a_wen +16 more``
     - 104
     - ``(none)``
     - 1.0000

2.2 Totals by unit
------------------

Mean duty is bit-weighted over the bits with an enable; load is the mean
over all bits, a bit without an enable loading in every cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bits
     - With enable
     - Without
     - Enable banks
     - Mean duty
     - Load
   * - u_acc0_ram
     - 85
     - 18
     - 67
     - 7
     - 0.7222
     - 0.9412
   * - u_acc1_ram
     - 85
     - 18
     - 67
     - 7
     - 0.7222
     - 0.9412
   * - u_bist_start_sync
     - 2
     - 0
     - 2
     - 0
     - -
     - 1.0000
   * - u_bler_ram
     - 53
     - 18
     - 35
     - 7
     - 0.7222
     - 0.9057
   * - u_clkctl_dsp
     - 6
     - 2
     - 4
     - 2
     - 0.0000
     - 0.6667
   * - u_clkctl_rx
     - 6
     - 2
     - 4
     - 2
     - 0.0000
     - 0.6667
   * - u_coef_ram
     - 69
     - 18
     - 51
     - 7
     - 0.7222
     - 0.9275
   * - u_combiner
     - 2,873
     - 2,083
     - 790
     - 53
     - 0.0250
     - 0.2931
   * - u_est0_ram
     - 71
     - 19
     - 52
     - 7
     - 0.7368
     - 0.9296
   * - u_est1_ram
     - 71
     - 19
     - 52
     - 7
     - 0.7368
     - 0.9296
   * - u_ingest
     - 1,313
     - 1,299
     - 14
     - 45
     - 0.0572
     - 0.0673
   * - u_interf
     - 1,364
     - 1,202
     - 162
     - 55
     - 0.0134
     - 0.1306
   * - u_interp
     - 2,012
     - 1,610
     - 402
     - 77
     - 0.0421
     - 0.2335
   * - u_ivar_ram
     - 53
     - 18
     - 35
     - 7
     - 0.7222
     - 0.9057
   * - u_mapper
     - 981
     - 718
     - 263
     - 34
     - 0.1141
     - 0.3516
   * - u_mbist
     - 11
     - 10
     - 1
     - 4
     - 0.0000
     - 0.0909
   * - u_regs
     - 454
     - 432
     - 22
     - 26
     - 0.0154
     - 0.0631
   * - u_rst_apb
     - 4
     - 0
     - 4
     - 0
     - -
     - 1.0000
   * - u_rst_dsp
     - 4
     - 0
     - 4
     - 0
     - -
     - 1.0000
   * - u_rst_rx
     - 4
     - 0
     - 4
     - 0
     - -
     - 1.0000
   * - u_xbuf
     - 289
     - 182
     - 107
     - 9
     - 0.0609
     - 0.4086
   * - u_xbuf_ram
     - 123
     - 19
     - 104
     - 7
     - 0.7368
     - 0.9593
   * - total
     - 9,933
     - 7,687
     - 2,246
     - 363
     - 0.0542
     - 0.2681

2.3 SRAM select duty
--------------------

The fraction of the port clock's cycles with the macro selected at the
rising edge (``BIST_EN ? BIST_MEN : MEN``); no memory test runs in the
workload.

.. list-table::
   :header-rows: 1

   * - Macro instance
     - Port
     - Clock
     - Duty
     - Selects
   * - u_acc0_ram.gen_256x48.u_macro
     - A
     - clk_dsp_root
     - 0.0299
     - 2,560 of 85,634
   * - u_acc1_ram.gen_256x48.u_macro
     - A
     - clk_dsp_root
     - 0.0299
     - 2,560 of 85,634
   * - u_bler_ram.gen_256x16.u_macro
     - A
     - clk_dsp_root
     - 0.0061
     - 522 of 85,634
   * - u_coef_ram.gen_256x32.u_macro
     - A
     - clk_dsp_root
     - 0.5441
     - 46,592 of 85,634
   * - u_est0_ram.gen_512x32.u_macro
     - A
     - clk_dsp_root
     - 0.0523
     - 4,480 of 85,634
   * - u_est1_ram.gen_512x32.u_macro
     - A
     - clk_dsp_root
     - 0.0523
     - 4,480 of 85,634
   * - u_ivar_ram.gen_256x16.u_macro
     - A
     - clk_dsp_root
     - 0.1196
     - 10,240 of 85,634
   * - u_xbuf_ram.u_macro
     - A
     - clk_rx_root
     - 0.1701
     - 7,780 of 45,748
   * - u_xbuf_ram.u_macro
     - B
     - clk_dsp_root
     - 0.0909
     - 7,780 of 85,634

3 Clock tree
============

3.1 Tree sized to its loads
---------------------------

The tree stage was run on release 1.1's placed netlist (commit c669d89) with the
tree builder's stock buffer choice and with buf_4 leaf cluster buffers, buf_4 to
buf_16 above them and no dummy load (``-sink_clustering_buffer sg13g2_buf_4
-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -distance_between_buffers 600
-dont_use_dummy_load``). The clock report (``make clock-report``) and the tree's
power at the typical corner (scripts/tree_power.tcl, every clock net at its clock's
rate) gave the figures below, from placement parasitics.

===================================  ===========  ==============
Figure                               Release 1.1  Sized tree
===================================  ===========  ==============
dsp insertion, func (ns)             2.641        2.523
dsp skew, func (ns)                  0.432        0.392
Insertion, shift, latest tree (ns)   2.712        2.485
scan_clk span across the trees (ns)  0.462        0.432
Tree buffers, leaf and upper (mW)    28.90        20.63
Pads and dummy loads (mW)            2.28         0.32
Whole tree, all domains (mW)         31.3         21.1
===================================  ===========  ==============

The sized tree meets every limit of the clock report at the tree stage and takes
about 10 mW less. It was not taken further than the tree stage on release 1.1's
netlist.

3.2 Trees below functional gates
--------------------------------

The clock-gated RTL (specification, section 11.5, 173 gates) was synthesized and
placed, and the tree stage run with every gated net named to the tree builder and
the sized tree's settings. The tree builder hung most gates on leaf nets beside
flops, so a gated bank's flops came a gate and a subtree (0.5 to 1.0 ns) after
their neighbors. Before the trim, the free dsp flops spread from 1.99 to 2.45 ns
and the gated ones from 2.03 to 3.21 ns. Moving each late gate up its branch
(``tap_gates_early``) is held back by the fanout limit of 8, since the tree's upper
nets each drive eight buffers: 19 of the 140 dsp gates found room. The trim then
added 2,505 pads, and the clock report on the tree stage gave the figures below.

========  ======  =====  =====  =========  =========  =====  =======
Domain    Sinks   Gated  Gates  Earliest   Insertion  Skew   Verdict
========  ======  =====  =====  =========  =========  =====  =======
dsp       8,054   5,530  140    2.549      3.031      0.482  FAIL
rx        1,429   1,227  27     2.274      2.656      0.382  ok
apb       343     253    6      1.440      1.846      0.406  ok
shift     9,826                 2.626      3.108      0.482  FAIL
========  ======  =====  =====  =========  =========  =====  =======

The dsp tree misses the 2.7 ns insertion limit by 0.33 ns in func and the shift
arrival by 0.41 ns; skew and the span across the trees are within their limits.
The gates must stand a cluster level above the leaves, in place of a cluster
buffer, which the tree builder does not do (DR-21). After the tree stage's repair
the worst setup slack was +0.053 ns and the worst hold slack -0.005 ns.

A later version of the tree stage, with the sizing pass but before wide nets were
split, needed 478 pads and passed the clock report on the same placement (dsp
insertion 2.636 ns). That tree left 18 nets below gates driving 16 to 32 buffers,
over Liberty's fanout limit of 8, so the figure is not a result. The tree stage of
commit 7725255 splits those nets and then fails the clock report, with the figures
below (stage run directly through flow/stage.sh on the gated placement, report by
``make clock-report``).

========  ======  =====  =====  ==================  ==================  =====
Domain    Sinks   Gated  Gates  Insertion, func     Insertion, shift    Skew
========  ======  =====  =====  ==================  ==================  =====
dsp       8,054   5,530  140    2.691               2.777               0.429
rx        1,429   1,227  27     2.609               2.793               0.416
apb       343     253    6      1.965               2.822               0.403
========  ======  =====  =====  ==================  ==================  =====

The scan_clk span across the trees is 0.475 ns. Func insertion is within 2.7 ns,
and shift insertion is 0.08 to 0.12 ns over it. The stage added 905 pads and 1,472
hold buffers and ended at setup +0.116 ns and hold +0.033 ns after its repair.
``tap_gates_early`` moved only 3 of the 140 dsp gates, 5 of 27 rx and 4 of 6 apb,
and the split nets make the gated branches later still. Two other trials failed: split
copies kept beside the root (2.754 ns in func), and a second tree builder call
for the gated nets at 300 um spacing, which stopped with CTS-0065. With the
workload's enable duties (``TREE_DUTY``), ``make tree-power`` gave 8.69 mW for
this tree (0.75 mW in the gates, 0.29 mW in pads) and 11.01 mW for the register
clock pins. Several gate clock pins sit at the far end of long buf_16 leaf nets,
with up to 0.271 ns of slew at the slow corner.

On release 1.1's netlist the tree stage of commit 7725255 passes the clock report.
Its figures are dsp, rx and apb insertion 2.536, 2.296 and 1.337 ns in func and
2.502, 2.494 and 2.367 ns in shift, and a span of 0.429 ns. Tree power falls from
50.3 to 16.5 mW at the typical corner with every clock net at its clock's rate.
The worst clock-pin slew at the typical corner is 162.2 ps, in both that tree and
release 1.1's. It is at ``u_clkctl_rx/u_se_sync/stage0``, on the rx_clk port wire
ahead of the controller, outside the sized tree. Run 16 measured 65 ps there after
routing. The limit is 150 ps, and this pin is open.

3.3 Gates placed in the tree
----------------------------

The trials below ran the tree stage on the gated placement of section 3.2 (synth
to placed of commit 7725255, unchanged since), each from the placed database or
from the database saved after the sizing pass, at 8 threads, with the clock report
(``make clock-report``) on the result. They were scratch runs outside the build
folder, and only the last is the tree stage that commit bc66fc0 holds.

The first reading was why the late gates stayed late. The tree builder clusters the
gates' clock pins mostly four to a net, apart from the flops, with no bound on the
net's size: 154 of the 173 gates stood more than 100 um from the buffer that drives
them, and the eight with the slowest clock slew 385 to 834 um. It also put the first buffer below each gate at the middle of the
gated flops, so the drive-1 gate drove that wire itself. The routed trial of
section 4 shows what this costs after routing. From the tree stage to the routed
database its earliest dsp sink came 0.39 ns earlier (2.549 to 2.156 ns) but its
latest, behind a gate, only 0.11 ns (3.031 to 2.920 ns), so the dsp skew grew from
0.482 to 0.764 ns, over the 0.6 ns limit. On one of its latest paths the gate alone
took 0.45 ns. On release 1.1's rebuilt layout, which has no gate, the same two
reports give 2.712 and 2.392 ns for the latest dsp sink in shift, so a tree that
passes at the tree stage gains about 0.3 ns of margin once routed, but only where
no weak cell drives a long wire.

The trials, in order:

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Trial
     - Change
     - Result (tree stage)
   * - A
     - Late gates move up their branch in three rounds, allowing 0.15 ns for the pad of a mixed net
     - Latest dsp sink 2.690, 2.648, then 2.805 ns; rx 2.713, 2.569, then 2.647 ns; stopped
   * - B
     - One round of A, then the buffer nearest each latest sink one size up, and the shift balance with a fixed target
     - Clock report FAIL: shift apb 2.712 ns
   * - C
     - B, with each buffer that a gate drives placed beside the gate, and no tree passing the first round's latest sink in the shift balance
     - Clock report PASS
   * - D
     - C, and a buffer beside every gate more than 100 um from its driver (154 gates)
     - Latest dsp sink 2.800, rx 2.836 ns; stopped

In trial A the second and third rounds moved gates to nets near the root, whose
extra wire made every branch below them later. A single round is kept. In B and C
the buffers nearest the latest sinks grew on 6 and 14 dsp paths and on 0 and 13 rx
paths, which brought the latest sink in by 25 ps at most, so larger buffers alone
do not close the gap. The balance of commit 7725255
took the largest middle of the three trees anew each round, so a pad that
overshot by less than the 0.05 ns tolerance raised the target, and each tree was
padded in turn past it. With the first round's target kept, B's shift arrivals were
within 2.7 ns except apb's, whose window is the widest of the three and was centred
on the others'. Trial C also holds each tree's latest sink to the first round's
latest, and passes. Trial D fed every far gate, which added a buffer to 154 gated
branches, and was dropped.

Trial C gave the figures below.

========  ======  =====  =====  ==================  ==================  =====
Domain    Sinks   Gated  Gates  Insertion, func     Insertion, shift    Skew
========  ======  =====  =====  ==================  ==================  =====
dsp       8,054   5,530  140    2.689               2.663               0.437
rx        1,429   1,227  27     2.388               2.574               0.355
apb       343     253    6      1.950               2.573               0.402
========  ======  =====  =====  ==================  ==================  =====

The scan_clk span across the trees is 0.492 ns. The stage added 911 pads to early
groups, against 905 in commit 7725255, and ended at setup +0.034 ns and hold
+0.044 ns after its repair. With the workload's gate duties ``make tree-power``
gave 8.64 mW for the tree and 11.01 mW for the register clock pins, against 8.69
and 11.01 mW in section 3.2. ``make clock-report-gated-bad`` on this database
refused the late gated branch of its bad case (dsp insertion 3.455 ns), so the bad
case is now seen to fail on a database that passes. Commit bc66fc0 adds one change
that trial C did not run: a last repeater at the loads of a port wire whose last
segment would be longer than 500 um, which gives the rx_clk wire a third repeater.

Eight gates' clock pins remain over 150 ps at the typical corner on placement
parasitics, up to 262 ps at ``u_combiner/u_gate_sp_wdata`` (780 um from its leaf
buffer), and the rx controller's flops are at 161 ps. The rx controller pin read
162 ps at release 1.1's tree stage and 65 ps in run 16's routed layout, so these
figures are read again on the routed layout of the whole run. A buffer beside only
the gates over the slew target was not tried.

4 Workload power of the gated design
====================================

The clock-gated RTL, with the tree of section 3.2, was taken on 2026-12-22 through
global and detailed routing (``make build/flow/rlm/routed.odb``, 8 threads in the
tree stage), but not through the timing ECO, so its tree is still over the
insertion limit. The run used the RTL and the placement scripts of commit 1697b70
and 80f4d47; its tree stage set the buffer sizes through the tree builder's options
alone. The sizing pass that flow/cts.tcl now runs after the tree builder
(``size_tree_buffers`` in flow/clock_tree.tcl) came later, and no layout has been
routed with it. The detailed router ended with no violation (3,883,038 um of
wire against 4,180,600 um in run 16). The sign-off power check was run alone on
that routed database, through a copy of signoff/rlm.toml whose ``files.odb``
names it (``signoff run ... --only power``), and gave ``power_mw=34.672``, against
the 50 mW goal and release 1.1's 97.633 mW. Its parts are given below beside
release 1.1's (section 1).

============================  ===========  =========  ===========  =========
Part                          Release 1.1  Instances  Gated trial  Instances
                              (mW)                    (mW)
============================  ===========  =========  ===========  =========
Clock wire repeaters          0.06         3          0.09         3
Tree leaf buffers, dsp        37.58        1,579      5.80         604
Tree upper buffers, dsp       4.35         91         2.27         62
Tree buffers, rx and apb      4.69         365        0.70         81
Tree buffers below gates      0.00         0          0.73         1,642
Tree pads and dummy loads     3.58         956        3.63         2,559
Functional clock gates        0.00         0          0.29         173
Registers                     39.78        9,828      13.84        9,820
SRAM macros                   3.47         8          3.47         8
Other cells                   4.12         210,408    3.86         181,173
Total                         97.63        223,238    34.67        196,125
============================  ===========  =========  ===========  =========

Register power falls from 39.78 to 13.84 mW, since 7,010 of the 9,820 flops now
see a clock edge only when their bank loads. The tree below the gates takes
0.73 mW for 1,642 buffers. The largest parts left are the registers that stay on
the free tree (the pipeline registers without an enable, the CORDIC among them,
and the SRAM wrappers' memory test engines) and the 2,559 pads (3.63 mW) that
the trim put ahead of early groups because the gated branches arrive late
(DR-21). A tree with the gates above the leaf level would need fewer pads and
leave the insertion within its limit.

The figure is not a sign-off figure. The layout is not through the timing ECO,
and its tree misses the 2.7 ns insertion limit.

5 Whole sign-off of the gated design
====================================

Run 18, a clean ``make signoff`` of commit bc66fc0 with the tree stage of section
3.3, gave ``power_mw=29.317`` on the workload, against the 50 mW goal. The clock
tree takes 8.26 mW of it, the registers 13.68 mW and the SRAM macros 3.47 mW. The
run failed its sign-off on other items (clock-pin slew and skew behind far gates,
the rtl check's reading of the gate cells, and two configuration items), so the
figure is not yet a signed-off one. The parts, the misses and the before-and-after
table are in runs/run18.rst.

Run 20, a clean ``make signoff`` of commit 15d8046, passed the whole sign-off and
the release sign-off with ``power_mw=29.475`` (runs/run20.rst). The timing ECO's
651 pads and 5 buffer copies, which mend the trees' skew and clock-pin slew after
routing, add 0.15 mW over run 18. The registers (13.68 mW) and the dsp tree's leaf
buffers (5.08 mW) are the largest parts left.
