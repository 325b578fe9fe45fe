# ==============================================================================
# flat_timing.tcl
# Flat timing of both levels with each level's parasitics
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set failures 0
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "FLAT RESULT: FAIL ($::failures)"
        exit 1
    }
    puts "FLAT RESULT: PASS"
    exit 0
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty input $path"
        finish
    }
    return $path
}

set level   [setting FLAT_LEVEL eddy_pic]
set mode    [setting FLAT_MODE func]
set reports [setting FLAT_REPORTS {timing insertion}]
set out_dir [file normalize [setting FLAT_OUT $root/build/flat_timing/$level]]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup and hold at the slow corner with max RC and the fast one with min RC.
# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
set corners     {slow_1p08V_125C fast_1p32V_m40C}
set sram_corner [dict create slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C]
set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
    foreach master $sram_masters {
        read_liberty -corner $corner \
            [need_file $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner $corner].lib]
    }
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Sign-off's own export of each layout, whose net names match its SPEF
set engine_netlist [setting FLAT_ENGINE_NETLIST $root/build/signoff/eddy_engine/layout/final.v]
set engine_spef    [setting FLAT_ENGINE_SPEF    $root/build/signoff/eddy_engine/parasitics]
set top_netlist    [setting FLAT_TOP_NETLIST    $root/build/signoff/eddy_pic/layout/final.v]
set top_spef       [setting FLAT_TOP_SPEF       $root/build/signoff/eddy_pic/parasitics]
set engines        {u_engine0 u_engine1 u_engine2 u_engine3}

# The top's netlist comes first, so that the engine's netlist replaces any
# empty eddy_engine module in it.
switch -- $level {
    eddy_pic {
        read_verilog [need_file $top_netlist]
        read_verilog [need_file $engine_netlist]
        set sdc_file $root/constraints/eddy_pic.sdc
    }
    eddy_engine {
        read_verilog [need_file $engine_netlist]
        set sdc_file $root/constraints/eddy_engine.sdc
        set engines {}
    }
    default {
        fail "unknown level $level"
        finish
    }
}
if {[catch {link_design $level} message]} {
    fail "$level does not link: $message"
    finish
}
foreach engine $engines {
    if {[get_cells -quiet $engine] eq ""} {
        fail "no instance $engine in the top"
        finish
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC's port budgets count from the mean arrival of the built tree
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc [need_file $sdc_file]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Read after the SDC, because a load set after the SPEF is timed wrongly. The
# timer must add each engine's file to the corner's parasitics: one that
# replaces them on a second read leaves only the last engine annotated, which
# the annotation check below fails.
foreach corner $corners {
    if {$level eq "eddy_pic"} {
        read_spef -corner $corner [need_file $top_spef/$corner.spef]
    }
    set spef [need_file $engine_spef/$corner.spef]
    if {$engines eq ""} {
        read_spef -corner $corner $spef
    }
    foreach engine $engines {
        read_spef -corner $corner -path $engine $spef
    }
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set annotation_file $out_dir/$mode.unannotated.txt
set stream [open $annotation_file w]
puts $stream $text
close $stream

# A port or pin whose net has no load carries no parasitics and no timing
proc loadless {name} {
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        return 0
    }
    if {$net eq ""} { return 1 }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] ne "output"} { return 0 }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ne "input"} { return 0 }
    }
    return 1
}

set counts {}
foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $text -> count]} {
        fail "no count of $kind drivers in the annotation report"
        set count -1
    }
    lappend counts $count
}
lassign $counts unannotated_nets partial_nets

set open_drivers 0
set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $text] 1]
foreach name [split [string trim $section] \n] {
    if {[loadless [string trim $name]]} { incr open_drivers }
}
set unannotated_nets [expr {$unannotated_nets - $open_drivers}]

puts [format "%-8s %-26s %11s %8s %8s" mode annotation unannotated partial no_load]
puts [format "%-8s %-26s %11d %8d %8d" $mode "drivers of signal nets" $unannotated_nets $partial_nets $open_drivers]
if {$unannotated_nets != 0 || $partial_nets != 0} {
    fail "$unannotated_nets nets unannotated and $partial_nets partly, listed in $annotation_file"
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

if {"timing" in $reports} {
    puts ""
    puts [format "%-8s %-18s %-6s %10s %12s %s" mode corner check wns_ns tns_ns result]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {check min_max} {setup max hold min} {
            set wns [sta::worst_slack_scene $scene $min_max]
            set tns [sta::total_negative_slack_scene_cmd $scene $min_max]
            if {$wns > 1e3} {
                fail "$mode $corner $check: no timed path"
                continue
            }
            set wns [expr {$wns * 1e9}]
            set tns [expr {$tns * 1e9}]
            set result [expr {$wns < 0 ? "MISS" : "ok"}]
            puts [format "%-8s %-18s %-6s %10.3f %12.3f %s" $mode $corner $check $wns $tns $result]
            if {$wns < 0} {
                fail "$mode $corner $check slack [format %.3f $wns] ns"
            }
        }
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock \
            -digits 3 > $out_dir/$mode.$corner.setup.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock \
            -digits 3 > $out_dir/$mode.$corner.hold.rpt
    }
}

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

if {"insertion" in $reports} {
    source [file join $root scripts insertion_delay.tcl]
}

finish
