# ==============================================================================
# pdn.tcl
# Top-level power grid on Metal5, TopMetal1 and TopMetal2
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage scan_swap

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_t1_width -pitch $strap_t1_pitch \
    -offset [expr {$strap_t1_pitch / 4}] -spacing [expr {$strap_t1_pitch / 2 - $strap_t1_width}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_t2_width -pitch $strap_t2_pitch \
    -offset [expr {$strap_t2_pitch / 4}] -spacing [expr {$strap_t2_pitch / 2 - $strap_t2_width}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Engine and bank grids
# ------------------------------------------------------------------------------

# The engines' supply pins are their TopMetal1 straps, joined from the top's
# TopMetal2 straps that run across them.
define_pdn_grid -macro -name engine -cells eddy_engine -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# Metal5 straps cross the banks' upright Metal4 supply pins
define_pdn_grid -macro -name sram -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -offset [expr {$strap5_pitch / 4}] -spacing [expr {$strap5_pitch / 2 - $strap5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
