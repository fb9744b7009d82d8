// ------------------------------------------------------------------
// waivers.vlt
// Lint waivers of make lint, each with its reason
// ------------------------------------------------------------------
`verilator_config

// The kit's SRAM models are read through kit_models.sv, which waives
// their warnings around the includes. A missing newline at the end of
// a file is seen before those waivers, so it is waived here.
lint_off -rule EOFNEWLINE -file "*/sg13g2_sram/verilog/RM_IHPSG13_*.v"

// Each reset port clears the first synchronizer of rlm_reset_sync
// asynchronously and is the data input of the second, which gives the
// reset that is asserted and released on clock edges (specification,
// section 11.2).
lint_off -rule SYNCASYNCNET -file "*rtl/rlm.sv" -match "*rst_dsp_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/rlm.sv" -match "*rst_rx_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/rlm.sv" -match "*rst_apb_n*"

// The scan inputs stand in the RTL so that its ports match the layout;
// the chains are stitched in layout (specification, section 13).
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlm.sv" -match "*'scan_si'*"

// The register file uses the apb domain's asynchronous reset only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlm.sv" -match "*'apb_rst_sync_n'*"

// The units take the whole configuration record and read their own
// fields of it.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlm_interf.sv" -match "*'wcfg'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlm_mapper.sv" -match "*'sf_cfg'*"

// The leading-one search ends on the pair's upper bit; its lower bit
// would be the index's bit below zero.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlm_cordic.sv" -match "*'window2'*"

// The port lists of two kit cells share one file.
lint_off -rule DECLFILENAME -file "*scripts/lint/kit_cells.sv"
