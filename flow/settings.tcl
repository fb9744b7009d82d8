# ------------------------------------------------------------------
# settings.tcl
# Floorplan, grid, scan and spare targets of the rlm flow
# ------------------------------------------------------------------
# Read by every stage and by scripts/check_floorplan.tcl, which holds
# the placed design to these values.

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
# Cell and macro area over the core area less the keep-out
set core_utilization      0.54
set utilization_tolerance 0.005
set core_aspect_ratio     1.25
set core_margin           {10.08 11.34}
set keepout_size          200.0
set site_width            0.48
set row_height            3.78

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
set macro_channel   40.0
set middle_gap_min  250.0
set macro_halo      10.0
set macro_orients   {R0 MX}

# Share of the free core height below the middle rows (band A). Ingest,
# the crossing buffer, the combiner, the interference estimator and the
# interpolator hold about 70 % of the logic in the unit table.
set band_a_share    0.70

# Side of the area that each clock controller is placed in
set controller_size 40.0

# Corner of the rx_clk controller's area, from the core's west edge and
# down from the middle row
set rx_controller_inset {533.0 128.0}

# Rows, west to east, with the orientation of each (N is R0, FS is MX)
set south_row        {u_xbuf_ram u_acc0_ram}
set middle_lower_row {u_acc1_ram u_coef_ram | u_ivar_ram}
set middle_upper_row {u_est0_ram u_est1_ram | u_bler_ram}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
set pin_sides {
    west  {elem_*}
    north {ind_* apb_* dsp_clk rx_clk apb_clk scan_clk rst_*}
    south {scan_* test_* bist_*}
}
set pin_layers {west Metal3 north Metal2 south Metal2}
set pin_pitch  {west 4.2 north 4.8 south 4.8}

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_route_layer Metal2
set max_route_layer Metal5
set supply_pin_layer TopMetal1
set all_metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
set rail_width       0.44
set topmetal1_width  5.0
set topmetal1_pitch  50.4
set sram_strap_width 2.2
set sram_strap_pitch 10.08

# The chip's TopMetal2 straps (horizontal) are assumed to cross the
# block every 100 um, from 50 um above the die's lower edge; the
# supply is fed where they cross the TopMetal1 pins.
set chip_strap_pitch  100.0
set chip_strap_offset 50.0

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
set scan_chain_count 8

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Every point of the rows must lie within spare_reach (Manhattan) of a
# group holding each kind. The pitch leaves room for the points that
# macros and the keep-out move.
set spare_pitch       160.0
set spare_reach       175.0
set spare_tie_cell    sg13g2_tielo
set spare_tie_fanout  8
set spare_mix {
    sg13g2_sdfrbpq_1      2
    sg13g2_slgcp_1        1
    sg13g2_mux2_1         2
    sg13g2_nand2_1        2
    sg13g2_nor2_1         2
    sg13g2_and2_1         1
    sg13g2_or2_1          1
    sg13g2_xor2_1         2
    sg13g2_xnor2_1        1
    sg13g2_a21oi_1        1
    sg13g2_o21ai_1        1
    sg13g2_inv_1          2
    sg13g2_buf_2          1
    sg13g2_dlygate4sd3_1  1
    sg13g2_antennanp      1
}
