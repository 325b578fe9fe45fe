# ==============================================================================
# setup.tcl
# Top-level settings shared by its stage scripts
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

set design   eddy_pic
set sdc_file $::env(SDC_FILE)

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set engine_dir   $::env(ENGINE_ABSTRACT)
set block_lefs   [list $engine_dir/eddy_engine.lef]
# The timing views come from their own folder, because the top's layout reads
# the views it was closed against and not those that sign-off reads
proc block_libs {corner} {
    return [list $::env(ENGINE_VIEWS)/eddy_engine_$::cell_corner($corner).lib]
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site_width    0.48
set row_height    3.78
set core_margin_x [expr {16 * $site_width}]
set core_margin_y [expr {2 * $row_height}]

# Engines in the corners; the west pair and the east pair are 10 rows apart
set engine_channel [expr {10 * $row_height}]
set engine_orients {u_engine0 {R0 west south} u_engine1 {MX west north}
                    u_engine2 {MY east south} u_engine3 {R180 east north}}

# Bank stack in the centre column, south to north, around the crossbar channel.
# The channel spans the engines' port edges (1,278 um at the die's centre),
# so that their buses run straight into it and not along the banks' sides.
set bank_orients    {R0 MX R0 MX R0 MX R0 MX}
set crossbar_channel 1300.0
set column_width     1200.0

# The die holds two engines and the column across, and two engines and their
# channel up, so it follows the engine's outline as its abstract gives it
# (floorplan note, section 5.4)
set stream [open $engine_dir/eddy_engine.lef]
set engine_lef [read $stream]
close $stream
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $engine_lef -> engine_width engine_height]} {
    error "setup.tcl: no SIZE in $engine_dir/eddy_engine.lef"
}
set die_width  [expr {2 * $engine_width + $column_width + 2 * $core_margin_x}]
set die_height [expr {2 * $engine_height + $engine_channel + 2 * $core_margin_y}]
set bank_channel     100.0
set macro_halo       10.0

# The banks' array wells run to their plain edges, and sign-off reads each
# bank's wells as untied, so a pair must stand NW.b1 (1.8 um) apart
set bank_pair_gap    1.8

# ------------------------------------------------------------------------------
# Layers and grid
# ------------------------------------------------------------------------------

set min_layer    Metal2
set max_layer    TopMetal1
set pin_h_layers {Metal3 Metal5}
set pin_v_layer  Metal2

set strap5_width   2.0
set strap5_pitch   40.0
set strap_t1_width 4.0
set strap_t1_pitch 60.0
set strap_t2_width 5.0
set strap_t2_pitch 60.0

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

# The crossbar's buses meet at the centre line, so the top's cells are spread
# thinner than the engine's to leave room for their wires.
set place_density 0.40
set scan_max_len  1000

# Chains 0 to 47 belong to the engines, and the top's own start at 48
set core_chains {48 49 50 51 52 53 54 55}
set cfg_chains  {56}

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

set cts_cluster_size 8
set cts_max_skew     0.15
set cts_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer  sg13g2_buf_16
set hold_margin      0.10

# The trees are built to sharper edges than the SDC's clock limit of 0.25 ns,
# because routing and the slow corner's scale add about a third to the slews
# of placement estimates. Nets that the builder leaves over the aim get a
# buffer at their driver.
set clock_tree_slew    0.18
set clock_slew_aim     0.20
set clock_sharpen_cell sg13g2_buf_8

# cfg_clk is delayed at its root by these cells, each about this long at the
# slow corner, to meet clk in the test modes
set cfg_root_delay   sg13g2_dlygate4sd3_1
set cfg_root_step    0.60

# The centre column carries the banks' and engines' buses on few tracks, so
# the top keeps far less room back than the engine does.
set route_adjustments {Metal2 0.30 Metal3 0.20 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}

set antenna_cell     sg13g2_antennanp
set route_time_limit 900

# Routed repair reads the slow corner on the extraction times 1.12, as
# sign-off does, and with data edges held to 0.5 ns the two agree within
# 0.05 ns, so that is all the margin it keeps past sign-off's reading.
# With the LEF's via resistance the flow reads the worst data pins as
# sign-off does (1.44 ns at both), so data edges keep a tenth of the SDC's
# limit in hand. A tighter aim buffered about a thousand pins at once and
# lost setup on the crossings. The column crossings take more rounds than
# three to close.
set eco_setup_margin 0.05
set eco_hold_margin  0.05
set eco_data_slew    0.45
set eco_cap_margin   5
set eco_rounds       6
set long_wire_buffer sg13g2_buf_8
set flat_port_margin 0.60

# ------------------------------------------------------------------------------
# Port and chain rules
# ------------------------------------------------------------------------------

proc expected_side {port} {
    if {[string match smp_* $port]} { return west }
    if {[string match sym_* $port]} { return east }
    return south
}

proc pin_in_span {bterm} { return 1 }

proc own_chain {port} {
    regexp {\[(\d+)\]} $port -> index
    return [expr {$index >= 48}]
}
proc chain_clock {flop} { return [clock_root $flop] }

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------

# Latest and earliest clock arrival at the engines' clk pins and the banks'
# A_CLK pins, at the slow corner
proc trunk_figures {} {
    set engine {}
    foreach inst [insts_of_master eddy_engine] {
        lappend engine [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    }
    set bank {}
    foreach inst [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist] {
        lappend bank [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    }
    return [list trunk_engine_min [format %.3f [tcl::mathfunc::min {*}$engine]] \
                 trunk_engine_max [format %.3f [tcl::mathfunc::max {*}$engine]] \
                 trunk_bank_min [format %.3f [tcl::mathfunc::min {*}$bank]] \
                 trunk_bank_max [format %.3f [tcl::mathfunc::max {*}$bank]]]
}
