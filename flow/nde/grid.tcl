# ==============================================================================
# grid.tcl : nde power grid with SRAM macro grids
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 stripes are the block's supply pins; TopMetal2 is the chip's.
# Metal1 rails and TopMetal1 cross and meet by stacked vias. The core has no
# Metal5 stripes of its own. Running over the rails of the other net, they cut
# those via stacks, and the rails lost their feed in whole channels. The
# static drop from the chip's strap crossings stays far under the limit
# without them, and Metal5 is the only layer that crosses the banks, so its
# tracks are kept for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The macros' VDD!, VDDARRAY! and VSS! run upright on Metal4. Metal5 stripes
# at a 20 um pitch cross each of them at least twice, the 39 um VDD! band at
# the pin edge included, in either row orientation.
define_pdn_grid -macro -name sram -cells [list $bank_master $errrow_master] -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
