# ==============================================================================
# slew_report.tcl
# Slews, clock pins and worst paths of one level
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "missing or empty input $path" }
    return $path
}

set level     [setting SLEW_LEVEL eddy_pic]
set view      [setting SLEW_VIEW signoff]
set corner    [setting SLEW_CORNER slow_1p08V_125C]
set reports   [setting SLEW_REPORTS {nets paths}]
set paths     [setting SLEW_PATHS 1500]
set slack_max [setting SLEW_SLACK_MAX ""]
set out_dir   [file normalize [setting SLEW_OUT $root/build/slew_report/$view/$level/$corner]]
file mkdir $out_dir
if {![string is integer -strict $paths] || $paths < 1} { fail "SLEW_PATHS must be a positive count, not $paths" }

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Sign-off's view takes the libraries, database and parasitics that its own
# timing run named, one corner a session. The layout tool's view is the
# final stage as the flow's final report read it: its own database and
# extraction at both corners in one session (the slow one on the copy with
# the capacitance scaled), the cells' Liberty that sign-off reads, and the
# scan enable free as in every layout stage. A given SLEW_SPEF serves both
# corners as it is.
switch -- $view {
    signoff {
        set run_dir [setting SLEW_SIGNOFF_RUN \
            [dict get {eddy_engine eddy_engine eddy_pic eddy_pic.extra} $level]]
        set run_dir [file normalize [file join $root build signoff $run_dir]]
        set run_tcl [need_file $run_dir/timing/func/$corner/sta.tcl]
        set stream  [open $run_tcl]
        set text    [read $stream]
        close $stream
        if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs] || [llength $libs] == 0} {
            fail "no libraries named in $run_tcl"
        }
        set database [need_file $run_dir/layout/final.odb]
        set spef     [need_file [setting SLEW_SPEF $run_dir/parasitics/$corner.spef]]
    }
    layout {
        set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
        set masters [dict get {
            eddy_engine {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
            eddy_pic    {RM_IHPSG13_1P_512x64_c2_bm_bist}
        } $level]
        set libs {}
        foreach {scene cell_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
            set scene_libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
            foreach master $masters {
                lappend scene_libs $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner $scene].lib
            }
            if {$level eq "eddy_pic"} {
                lappend scene_libs $root/build/eddy_engine/abstract/eddy_engine_$cell_corner.lib
            }
            dict set libs $scene $scene_libs
        }
        set database [need_file $root/build/$level/final.odb]
        set spef     [need_file [setting SLEW_SPEF $root/build/$level/final.spef]]
        set slow_spef $spef
        if {[setting SLEW_SPEF ""] eq ""} { set slow_spef [need_file $root/build/$level/final_slow.spef] }
        set ::env(SDC_SCAN_FREE) 1
    }
    default { fail "unknown view $view" }
}

if {$view eq "layout"} {
    define_corners {*}[dict keys $libs]
    dict for {scene scene_libs} $libs {
        foreach lib $scene_libs { read_liberty -corner $scene [need_file $lib] }
    }
    set scene [expr {[string match slow* $corner] ? "slow" : "fast"}]
} else {
    foreach lib $libs { read_liberty [need_file $lib] }
}
read_db $database

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# Each view's own order: sign-off reads the parasitics before the SDC too,
# so that the port budgets count from the tree's extracted arrival, and the
# final report reads them only after it.
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {$view eq "signoff"} {
    set ::env(SIGNOFF_CORNER) $corner
    read_spef $spef
}
set here [pwd]
cd $root
read_sdc [need_file $root/constraints/$level.sdc]
cd $here
if {$view eq "layout"} { source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl }
set_propagated_clock [all_clocks]
if {$view eq "signoff"} {
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}
if {$view eq "layout"} {
    read_spef -corner slow $slow_spef
    read_spef -corner fast $spef
    set scope [list -scenes $scene]
    set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}]
    set hold_wns  [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}]
} else {
    read_spef $spef
    set scope {}
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e9}]
}
if {abs($setup_wns) > 1e3} { fail "no timed setup path" }

# The cross view reads the layout tool's extraction onto sign-off's
# database, so the count of nets that the file left out is shown.
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated unknown
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "annotation: $unannotated drivers without parasitics"
puts [format "%-12s %-8s %-16s setup %8.3f hold %8.3f" $level $view $corner $setup_wns $hold_wns]

# ------------------------------------------------------------------------------
# Data nets and clock pins
# ------------------------------------------------------------------------------

proc worst_slew {pin} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} { set slew [expr {max($slew, [$vertex slew $edge max])}] }
    }
    return [expr {$slew * 1e9}]
}

# Strips between the bank stacks and the engines, from the floorplan note:
# the column's sides against the banks' sides, at the heights of each stack
set strips {}
if {$level eq "eddy_pic"} {
    foreach {x0 x1} {1428.48 1636.74 2421.22 2628.48} {
        foreach {y0 y1} {336.42 1215.72 2517.48 3396.78} { lappend strips [list $x0 $y0 $x1 $y1] }
    }
}

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0.0, min(max($a0, $a1), $b1) - max(min($a0, $a1), $b0))}]
}

# Wire inside the strips, in um
proc strip_length {xa ya xb yb} {
    set length 0.0
    foreach strip $::strips {
        lassign $strip x0 y0 x1 y1
        if {$xa == $xb && $xa >= $x0 && $xa <= $x1} {
            set length [expr {$length + [overlap $ya $yb $y0 $y1]}]
        } elseif {$ya == $yb && $ya >= $y0 && $ya <= $y1} {
            set length [expr {$length + [overlap $xa $xb $x0 $x1]}]
        }
    }
    return $length
}

# Route extent and wire in the strips, walked segment by segment from the
# wire's points, or the pins' extent where a net has no wire. One decoder
# serves every net, because deleting one crashes the tool. Its codes are 0
# path, 1 junction, 2 short, 3 virtual wire, 4 and 5 point, 6 and 7 via, and
# 12 end. A branch starts from the point stored under its junction's id.
set decoder [odb::dbWireDecoder]
proc route_geometry {net dbu} {
    set box {}
    set strip 0.0
    set points {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder $::decoder
        $decoder begin $wire
        set previous {}
        while {[set op [$decoder next]] != 12} {
            switch -- $op {
                0 - 3 { set previous {} }
                1 - 2 {
                    set junction [$decoder getJunctionValue]
                    set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
                }
                4 - 5 {
                    lassign [$decoder getPoint] x y
                    set x [expr {double($x) / $dbu}]
                    set y [expr {double($y) / $dbu}]
                    if {$previous ne "" && [llength $::strips]} {
                        set strip [expr {$strip + [strip_length {*}$previous $x $y]}]
                    }
                    set previous [list $x $y]
                    dict set points [$decoder getJunctionId] $previous
                    if {$box eq ""} { set box [list $x $y $x $y] }
                    lassign $box x0 y0 x1 y1
                    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
                }
                6 - 7 {
                    if {$previous ne ""} { dict set points [$decoder getJunctionId] $previous }
                }
            }
        }
    }
    if {$box eq ""} {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
            if {$box eq ""} { set box [list $x $y $x $y] }
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    if {$box eq ""} { set box {0 0 0 0} }
    return [concat [lmap value $box { format %.2f $value }] [format %.1f $strip]]
}

if {"nets" in $reports} {
    set block [ord::get_db_block]
    set dbu   [[$block getTech] getDbUnitsPerMicron]
    set register_clocks {}
    foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] 1 }

    set net_file   [open $out_dir/nets.tsv w]
    set clock_file [open $out_dir/clock_pins.tsv w]
    puts $net_file   [join {net driver_cell fanout slew_ns bank engine sram x0 y0 x1 y1 strip_um} \t]
    puts $clock_file [join {pin cell kind slew_ns} \t]
    set data_nets 0
    set clock_pins 0

    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        set sta_net [sta::find_net $name]
        if {$sta_net eq "NULL" || $sta_net eq ""} continue
        set pins [get_pins -quiet -of_objects $sta_net]
        if {[llength $pins] < 2 && [llength [get_ports -quiet -of_objects $sta_net]] == 0} continue

        set clocked 0
        set slew 0.0
        set driver_cell -
        set fanout 0
        set flags [dict create bank 0 engine 0 sram 0]
        foreach pin $pins {
            set instance [sta::sta_to_db_inst [$pin instance]]
            set master [$instance getMaster]
            set cell [$master getName]
            if {[sta::is_clock $pin]} { set clocked 1 }
            switch -glob -- $cell {
                eddy_engine                     { dict set flags engine 1 }
                RM_IHPSG13_1P_512x64_c2_bm_bist { dict set flags [expr {$level eq "eddy_pic" ? "bank" : "sram"}] 1 }
                RM_IHPSG13_*                    { dict set flags sram 1 }
            }
            if {[sta::pin_direction $pin] eq "output"} {
                set driver_cell $cell
            } else {
                incr fanout
            }
            set slew [expr {max($slew, [worst_slew $pin])}]
        }

        # Clock network: every load pin on its own line
        if {$clocked} {
            foreach pin $pins {
                if {[sta::pin_direction $pin] ne "input"} continue
                set name_pin [get_full_name $pin]
                set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
                set cell [$master getName]
                set view_cell [[$pin instance] liberty_cell]
                if {$cell eq "eddy_engine"} {
                    set kind engine
                } elseif {[$master isBlock]} {
                    set kind sram
                } elseif {[dict exists $register_clocks $name_pin]} {
                    set kind flop
                } elseif {$view_cell ne "NULL" && ([$view_cell is_buffer] || [$view_cell is_inverter])} {
                    set kind buffer
                } else {
                    set kind gate
                }
                puts $clock_file [join [list $name_pin $cell $kind [format %.4f [worst_slew $pin]]] \t]
                incr clock_pins
            }
            continue
        }

        foreach port [get_ports -quiet -of_objects $sta_net] {
            set slew [expr {max($slew, [worst_slew [sta::get_port_pin $port]])}]
        }
        puts $net_file [join [concat [list $name $driver_cell $fanout [format %.4f $slew]] \
            [dict values $flags] [route_geometry $net $dbu]] \t]
        incr data_nets
    }
    close $net_file
    close $clock_file
    puts "nets: $data_nets data nets, $clock_pins clock pins"
    if {$data_nets == 0 || $clock_pins == 0} { fail "empty net or clock pin report in $out_dir" }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# One path per endpoint, the worst first, with each pin's slew and load
if {"paths" in $reports} {
    set checks {max setup}
    if {[string match fast* $corner]} { lappend checks min hold }
    set limit [expr {$slack_max eq "" ? {} : [list -slack_max $slack_max]}]
    foreach {side check} $checks {
        set file $out_dir/$check.json
        report_checks {*}$scope {*}$limit -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
            -sort_by_slack -format json -fields {slew cap} -digits 4 > $file
        set stream [open $file]
        set text [read $stream]
        close $stream
        if {[string first {"endpoint"} $text] < 0} { fail "no paths in the $check report $file" }
    }
}

puts "SLEW REPORT DONE: $level $view $corner"
exit 0
