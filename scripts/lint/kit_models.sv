// ------------------------------------------------------------------
// kit_models.sv
// The kit's models of the SRAM macros that the RTL instantiates, read
// by make lint
// ------------------------------------------------------------------
// The models carry specify blocks, timing-check notifiers, BIST and
// delay pins that they ignore, and blocking assignments in their array
// processes. They are the kit's, not the project's, so their warnings
// are waived here, around the includes alone.

/* verilator lint_off SPECIFYIGN */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHTRUNC */
`include "RM_IHPSG13_1P_256x16_c2_bm_bist.v"
`include "RM_IHPSG13_1P_256x32_c2_bm_bist.v"
`include "RM_IHPSG13_1P_256x48_c2_bm_bist.v"
`include "RM_IHPSG13_1P_512x32_c2_bm_bist.v"
`include "RM_IHPSG13_2P_256x32_c2_bm_bist.v"
`include "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
`include "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on BLKSEQ */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on SPECIFYIGN */
