# ------------------------------------------------------------------
# grid.tcl
# Power grid of rlm
# ------------------------------------------------------------------
# The keep-out's obstructions cut the grid round it.

source flow/common.tcl
open_stage scan

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins, for the chip's
# TopMetal2 straps above; nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Every rail is fed by a via stack at each TopMetal1 strap of its net.
# Core Metal5 straps along the rails were dropped: a rail under one was
# joined to it at a single point, and the rail's own length then gave
# up to 58 mV of static drop (run 4).
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset [expr {$topmetal1_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------
# Metal5 stripes across every macro at a pitch that crosses the short
# periphery pins too.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 MX} -grid_over_boundary \
    -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage grid
