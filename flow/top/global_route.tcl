# ==============================================================================
# global_route.tcl
# Top-level antenna cells, global route and timing from its wires
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
open_stage_corners test_hold
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# ------------------------------------------------------------------------------
# Antenna cells at the engines' edges
# ------------------------------------------------------------------------------

# The engine's abstract states no antenna areas, so the top's wires into an
# engine input, and from an engine output to the top's gates, can break the
# rule in the GDS while the router's check passes. Every engine input gets a
# diode just outside its pin, and every gate that an engine drives gets one
# beside it.
set dbu      [[[block] getTech] getDbUnitsPerMicron]
set diode    [[ord::get_db] findMaster $antenna_cell]
set offset   [expr {round(($macro_halo + 1.0) * $dbu)}]
set diodes   0

proc add_diode {net x y} {
    set inst [odb::dbInst_create [block] $::diode "antenna_$::diodes"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::diodes
}

foreach engine [insts_of_master eddy_engine] {
    set box [$engine getBBox]
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            # The pins lie on the engine's vertical crossbar edge
            if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
                set x [expr {[$box xMin] - $offset}]
            } else {
                set x [expr {[$box xMax] + $offset}]
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || [$sink getInst] eq $engine} continue
                if {[[[$sink getInst] getMaster] isBlock]} continue
                lassign [$sink getAvgXY] found x y
                if {$found} { add_diode $net $x $y }
            }
        }
    }
}
puts "antenna cells: $diodes placed"

connect_supplies
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Clock wires round the banks
# ------------------------------------------------------------------------------

# The tree builder sizes a clock net by its span, but the router can take a
# net that crosses a bank stack far round it, so its far loads get slow edges.
# Each clock net with a load edge over the aim on the global routes gets a
# buffer beside those loads, which then drives them on a short wire.
proc split_clock_wires {aim buffer_cell} {
    set dbu [[[block] getTech] getDbUnitsPerMicron]
    set split {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} continue
        set driver ""
        set slow {}
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            if {[sta::pin_direction $pin] eq "output"} {
                set driver $pin
            } elseif {[worst_pin_slew $pin] * 1e9 > $aim} {
                lappend slow $pin
                set worst [expr {max($worst, [worst_pin_slew $pin])}]
            }
        }
        if {$driver eq "" || ![sta::is_clock $driver] || [llength $slow] == 0} continue
        lappend split [list [$net getName] $slow $worst]
    }
    foreach item $split {
        lassign $item name loads worst
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $loads {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $loads]
        insert_buffer -load_pins $loads -buffer_cell $buffer_cell \
            -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
            -buffer_name clock_split -net_name clock_split_net
        puts [format "split_clock_wires: %s %.3f ns at %d loads" $name [expr {$worst * 1e9}] $count]
    }
    puts "split_clock_wires: [llength $split] clock nets over $aim ns split"
    return [llength $split]
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Metal2 holds the pin access of every cell, so it keeps most of its room
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file delete -force $out_dir/global_route_congestion.rpt
global_route -guide_file $out_dir/route.guide -allow_congestion \
    -congestion_report_file $out_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
split_clock_wires $clock_slew_aim $clock_sharpen_cell
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion

# The router writes the report only where it left congestion, so a missing
# report means none; an older one is removed before routing.
set overflow 0
if {[file exists $out_dir/global_route_congestion.rpt]} {
    set report [open $out_dir/global_route_congestion.rpt]
    foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $report]] {
        incr overflow $tracks
    }
    close $report
}

write_figures global_route -global_routing \
    [concat [clock_figures] [trunk_figures] [list overflow $overflow diodes $diodes]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/global_route_drv.rpt

save_stage global_route
