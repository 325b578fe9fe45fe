# ==============================================================================
# setup.tcl
# Engine settings shared by its stage scripts
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

set design   eddy_engine
set sdc_file $::env(SDC_FILE)

set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_lefs   {}
proc block_libs {corner} { return {} }

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die sides are whole rows and sites, so that the mirrored copies at the top
# stay on the cells' grid and tracks. The width holds the ring pair, the port
# strip and the logic west of them. The height gives the target utilization
# to the routed standard cells and the three SRAMs (floorplan note, section
# 5.4), and the cell area is the one setting that a new netlist changes.
set site_width    0.48
set row_height    3.78
set core_margin_x [expr {16 * $site_width}]
set core_margin_y [expr {2 * $row_height}]
set die_width     [expr {2960 * $site_width}]

set routed_cell_area   860700.0
set sram_area          394481.0
set target_utilization 0.52
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_rows  [expr {int(ceil(($routed_cell_area + $sram_area) / $target_utilization / $core_width / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin_y}]

# Ring pair at the north end, pins facing a shared channel, with a strip for
# the ports' wires between it and the crossbar edge. The state SRAM stands
# off the west edge so that routes can pass round its end.
set sram_channel  120.0
set ring_port_gap 200.0
set state_inset   60.0
set strip_margin  30.0
set state_height  0.45
set macro_halo    10.0

# Ports on the east edge, north end
set pin_edge_from [expr {$die_height - 620.0}]

# ------------------------------------------------------------------------------
# Layers and grid
# ------------------------------------------------------------------------------

set min_layer    Metal2
set max_layer    Metal5
set pin_h_layer  Metal3
set pin_v_layer  Metal2

set strap5_width  2.0
set strap5_pitch  40.0
set strap_t1_width 4.0
set strap_t1_pitch 60.0

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

# Close to the utilization, so that the cells spread over the whole core
set place_density 0.50
set place_max_slew 2.5
set scan_chains   12
set scan_max_len  1000

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

set cts_cluster_size 8
set cts_max_skew     0.15
set cts_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer  sg13g2_buf_16
set hold_margin      0.10

# The tree is built to sharper edges than the SDC's clock limit of 0.25 ns,
# because routing and the slow corner's scale add about a third to the slews
# of placement estimates. Nets that the builder leaves over the aim get a
# buffer at their driver.
set clock_tree_slew    0.18
set clock_slew_aim     0.20
set clock_sharpen_cell sg13g2_buf_8

set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# Routed repair reads the slow corner as sign-off does, so it keeps only a
# small margin past sign-off's reading. Sign-off's extraction gives long nets
# two to six times the resistance, and its slews at their far pins read up to
# 29% over the flow's own, so the repair holds data edges to three quarters
# of the SDC's limit.
set eco_setup_margin 0.05
set eco_hold_margin  0.05
set eco_data_slew    0.375
set eco_cap_margin   5

# ------------------------------------------------------------------------------
# Port and chain rules
# ------------------------------------------------------------------------------

# Every port sits on the crossbar edge, east in the engine's own frame
proc expected_side {port} { return east }

proc pin_in_span {bterm} {
    set dbu [[[block] getTech] getDbUnitsPerMicron]
    set box [$bterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2 >= $::pin_edge_from * $dbu}]
}

proc own_chain {port} { return 1 }
proc chain_clock {flop} { return [clock_root $flop] }

# ------------------------------------------------------------------------------
# Tie cells at the SRAMs
# ------------------------------------------------------------------------------

# Repair gives each constant SRAM pin (the BIST inputs, the unused mask and
# data bits) a tie cell of its own, 653 cells in all. Neighbouring pins of one
# SRAM that are tied alike share a cell instead, up to the cells' fan-out
# limit of 8 and within 20 um of the pin edge, about 31 fF against the
# library's 0.3 pF. Later repairs part any tie with more than one SRAM pin,
# so the shared nets are kept under dont_touch.
set tie_share_pins 8
set tie_share_span 20.0

proc share_sram_ties {macros} {
    set dbu  [[[block] getTech] getDbUnitsPerMicron]
    set span [expr {$::tie_share_span * $dbu}]
    set removed 0
    foreach macro $macros {
        array unset ties
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set tie [$other getInst]
                set master [[$tie getMaster] getName]
                if {![string match sg13g2_tie* $master]} continue
                lassign [$iterm getAvgXY] found x
                if {$found} { lappend ties($master) [list $x $iterm $tie $net] }
            }
        }
        foreach master [array names ties] {
            set group {}
            foreach entry [concat [lsort -integer -index 0 $ties($master)] {{}}] {
                set first [lindex $group 0 0]
                if {$entry ne {} && [llength $group] < $::tie_share_pins &&
                    ($group eq {} || [lindex $entry 0] - $first <= $span)} {
                    lappend group $entry
                    continue
                }
                if {[llength $group] > 1} {
                    lassign [lindex $group 0] - - keeper shared
                    set middle [lindex $group [expr {[llength $group] / 2}] 0]
                    lassign [$keeper getLocation] - y
                    $keeper setLocation [expr {$middle - [[$keeper getMaster] getWidth] / 2}] $y
                    foreach member [lrange $group 1 end] {
                        lassign $member - iterm tie net
                        $iterm disconnect
                        $iterm connect $shared
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $net
                        incr removed
                    }
                    $shared setDoNotTouch 1
                }
                set group [expr {$entry eq {} ? {} : [list $entry]}]
            }
        }
    }
    puts "share_sram_ties: $removed tie cells removed"
}
