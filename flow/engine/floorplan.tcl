# ==============================================================================
# floorplan.tcl
# Engine die, SRAMs, keep-outs and ports
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_lefs
read_libs slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$die_width - $core_margin_x}]
set core_uy [expr {$die_height - $core_margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
make_level_tracks

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The two ring SRAMs are the two-port ones, in name order; the state SRAM is
# the single-port one.
set rings [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
               [insts_of_master RM_IHPSG13_2P_*]]
set states [insts_of_master RM_IHPSG13_1P_*]
if {[llength $rings] != 2 || [llength $states] != 1} {
    error "expected two ring SRAMs and one state SRAM, found [llength $rings] and [llength $states]"
}
lassign $rings ring0 ring1
set state [lindex $states 0]

# The ring pair stands at the north end beside the ports, so that the drain
# to regen_* and the respread writes stay short; ring 0 faces down and ring 1
# up into their channel. The state SRAM feeds logic on both sides of it and
# stands at mid-height with its pins to the south.
lassign [master_size $ring0] ring_w ring_h

proc row_floor {y} { return [expr {$::core_ly + floor(($y - $::core_ly) / $::row_height) * $::row_height}] }

set ring_x  [expr {floor(($core_ux - $ring_w - $ring_port_gap) / $site_width) * $site_width}]
set ring0_y [row_floor [expr {$core_uy - $ring_h}]]
set ring1_y [row_floor [expr {$ring0_y - $sram_channel - $ring_h}]]
set state_x [expr {$core_lx + $state_inset}]
set state_y [row_floor [expr {$core_ly + ($core_uy - $core_ly) * $state_height}]]

place_macro -macro_name [$ring0 getName] -location [list $ring_x $ring0_y] -orientation R0
place_macro -macro_name [$ring1 getName] -location [list $ring_x $ring1_y] -orientation MX
place_macro -macro_name [$state getName] -location [list $state_x $state_y] -orientation R0

foreach inst [insts_of_master RM_IHPSG13_*] { $inst setPlacementStatus FIRM }

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The strip between the core's west edge and the state SRAM is the channel
# for the wires round the SRAM's west end, and global routing overflowed
# there once global placement had filled it with logic. A soft blockage
# keeps global placement out of it; legalizing and repair may still use it.
lassign [master_size $state] state_w state_h
set dbu [[[block] getTech] getDbUnitsPerMicron]
set strip [odb::dbBlockage_create [block] \
    [expr {round($core_lx * $dbu)}] [expr {round(($state_y - $strip_margin) * $dbu)}] \
    [expr {round($state_x * $dbu)}] [expr {round(($state_y + $state_h + $strip_margin) * $dbu)}]]
$strip setSoft

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer

place_pins -hor_layers $pin_h_layer -ver_layers $pin_v_layer \
    -exclude left:* -exclude top:* -exclude bottom:* \
    -exclude right:0-$pin_edge_from

save_stage floorplan
