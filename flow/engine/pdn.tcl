# ==============================================================================
# pdn.tcl
# Engine power grid on Metal5 and TopMetal1
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage scan_swap

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the engine's supply pins, which the top joins from
# TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_t1_width -pitch $strap_t1_pitch \
    -offset [expr {$strap_t1_pitch / 4}] -spacing [expr {$strap_t1_pitch / 2 - $strap_t1_width}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Metal5 straps cross the upright Metal4 supply pins of each SRAM. They stay
# over the SRAMs because over the rows they would run along the Metal1 rails
# and block the rails' vias to TopMetal1.
define_pdn_grid -macro -name sram -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -offset [expr {$strap5_pitch / 4}] -spacing [expr {$strap5_pitch / 2 - $strap5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
