# ==============================================================================
# floorplan.tcl
# Top die, mirrored engines, bank stack and ports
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
# Engines
# ------------------------------------------------------------------------------

# One placed engine in four orientations; each keeps its ports at the end of
# its crossbar edge nearest the horizontal centre line.
set engines [insts_of_master eddy_engine]
if {[llength $engines] != 4} { error "expected four engines, found [llength $engines]" }
lassign [master_size [lindex $engines 0]] engine_w engine_h

foreach inst $engines {
    set name [$inst getName]
    if {![dict exists $engine_orients $name]} { error "no place for engine $name" }
    lassign [dict get $engine_orients $name] orient column row
    set x [expr {$column eq "west" ? $core_lx : $core_ux - $engine_w}]
    set y [expr {$row eq "south" ? $core_ly : $core_ly + $engine_h + $engine_channel}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

set banks {}
foreach inst [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist] {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "bank [$inst getName] has no index" }
    lappend banks [list $index $inst]
}
set banks [lmap item [lsort -integer -index 0 $banks] { lindex $item 1 }]
if {[llength $banks] != 8} { error "expected eight banks, found [llength $banks]" }
lassign [master_size [lindex $banks 0]] bank_w bank_h

# Pairs face each other on their plain edges; each pin edge faces a channel.
# The crossbar channel is centred on the die's horizontal centre line.
set column_lx [expr {$core_lx + $engine_w}]
set column_ux [expr {$core_ux - $engine_w}]
set bank_x    [snap [expr {($column_lx + $column_ux - $bank_w) / 2}] $site_width]
set centre    [expr {$die_height / 2}]
set low_start [expr {$centre - $crossbar_channel / 2 - 4 * $bank_h - $bank_channel - 2 * $bank_pair_gap - 4 * $row_height}]
set starts    [list $low_start [expr {$centre + $crossbar_channel / 2}]]
set gaps      [list 0 $bank_pair_gap $bank_channel $bank_pair_gap]

# Rows are counted from the core's edge; each bank starts on a row boundary
foreach half {0 1} {
    set y [lindex $starts $half]
    for {set slot 0} {$slot < 4} {incr slot} {
        set index [expr {4 * $half + $slot}]
        set y [expr {$core_ly + [snap_up [expr {$y + [lindex $gaps $slot] - $core_ly}] $row_height]}]
        set inst [lindex $banks $index]
        place_macro -macro_name [$inst getName] -location [list $bank_x $y] \
            -orientation [lindex $bank_orients $index]
        set y [expr {$y + $bank_h}]
    }
}

foreach inst [concat $engines $banks] { $inst setPlacementStatus FIRM }

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer

set west  [get_ports {smp_data* smp_valid smp_block}]
set east  [get_ports {sym_data* sym_valid sym_ready}]
set south [get_ports {clk rst_n cfg_* test_mode scan_en scan_in* scan_out*}]

# The engines fill the west and east edges, so samples and symbols enter
# through the channel between each pair; the south ports keep to the centre
# column's width.
set channel_lo [expr {$core_ly + $engine_h}]
set channel_hi [expr {$channel_lo + $engine_channel}]
set_io_pin_constraint -pin_names $west  -region left:$channel_lo-$channel_hi
set_io_pin_constraint -pin_names $east  -region right:$channel_lo-$channel_hi
set_io_pin_constraint -pin_names $south -region bottom:$column_lx-$column_ux

place_pins -hor_layers $pin_h_layers -ver_layers $pin_v_layer \
    -min_distance 1 -min_distance_in_tracks

save_stage floorplan
