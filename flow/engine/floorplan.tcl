# ==============================================================================
# floorplan.tcl
# Engine die, SRAM stack, keep-outs and ports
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

# Ring 0 faces up and ring 1 down into one channel; the state SRAM sits on
# top of ring 1 with its pins facing the logic to the north.
lassign [master_size $ring0] ring_w ring_h
lassign [master_size $state] state_w state_h

set y0 $core_ly
set y1 [snap [expr {$y0 + $ring_h + $sram_channel}] $row_height]
set y2 [snap [expr {$y1 + $ring_h + $sram_gap}] $row_height]

place_macro -macro_name [$ring0 getName] -location [list $core_lx $y0] -orientation MX
place_macro -macro_name [$ring1 getName] -location [list $core_lx $y1] -orientation R0
place_macro -macro_name [$state getName] -location [list $core_lx $y2] -orientation MX

foreach inst [insts_of_master RM_IHPSG13_*] { $inst setPlacementStatus FIRM }

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer

place_pins -hor_layers $pin_h_layer -ver_layers $pin_v_layer \
    -exclude left:* -exclude top:* -exclude bottom:* \
    -exclude right:0-$pin_edge_from

save_stage floorplan
