# ==============================================================================
# handoff_check.tcl
# Timer sessions of the hand-off read-back
# ==============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views    $::env(HANDOFF_DIR)
set out      $::env(CHECK_OUT)
set step     $::env(CHECK_STEP)

set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set sram_corner(slow_1p08V_125C) slow_1p08V_125C
set sram_corner(typ_1p20V_25C)   typ_1p20V_25C
set sram_corner(fast_1p32V_m40C) fast_1p32V_m55C
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff_check: $name is not set" }
    return $::env($name)
}

# Every input must be there and hold something; the log's parser fails a
# session that does not reach its last line.
proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAULT missing or empty $path"
        exit 1
    }
    return $path
}

proc begin {name} { puts "BEGIN $name" }
proc end {name} { puts "END $name" }

# Cells come from the platform's copy of the Liberty (revision 0.1.3), as in
# the flow that writes the models and in sign-off. The kit's own revision
# 0.1.4 has other pin capacitances and puts the flat top up to 0.10 ns off
# its model.
proc read_cell_libs {corner} {
    read_liberty [need $::platform/lib/sg13g2_stdcell_$corner.lib]
    foreach master $::sram_masters {
        read_liberty [need $::kit/sg13g2_sram/lib/${master}_$::sram_corner($corner).lib]
    }
}

proc view {level suffix} { return [need $::views/$level/$level$suffix] }

# The top's netlist holds the engines as instances of their model
proc link_level {level corner} {
    read_cell_libs $corner
    if {$level eq "eddy_pic"} {
        read_liberty [view eddy_engine _$corner.lib]
    }
    read_verilog [view $level .v]
    link_design $level
}

# A driver whose net has no load carries no parasitics
proc loadless {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
    if {$pin eq ""} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 1 }
    foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] ne "output"} { return 0 }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ne "input"} { return 0 }
    }
    return 1
}

proc annotation {name} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set counts {}
    foreach kind {unannotated {partially unannotated}} {
        if {![regexp "Found (\\d+) $kind drivers" $text -> count]} {
            puts "FAULT $name: no count of $kind drivers"
            set count -1
        }
        lappend counts $count
    }
    lassign $counts unannotated partial
    set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $text] 1]
    set open 0
    set listed {}
    foreach driver [split [string trim $section] \n] {
        set driver [string trim $driver]
        if {$driver eq ""} continue
        if {[loadless $driver]} { incr open } else { lappend listed $driver }
    }
    puts [format "ANNOTATION %s unannotated %d partial %d loadless %d" $name \
              [expr {$unannotated - $open}] $partial $open]
    foreach driver [lrange $listed 0 9] { puts "UNANNOTATED $name $driver" }
}

# Worst setup and hold slack at every port but the clocks, in ns; an untimed
# side is written as a dash
proc write_port_slacks {file} {
    set clocks [lmap clock [all_clocks] { get_property [get_property $clock sources] full_name }]
    set stream [open $file w]
    foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        if {$port in $clocks} continue
        set object [get_ports $port]
        set line [list $port [get_property $object direction]]
        foreach side {slack_max slack_min} {
            set slack [get_property $object $side]
            lappend line [expr {$slack eq "" || abs($slack) > 1e6 ? "-" : [format %.4f $slack]}]
        }
        puts $stream [join $line " "]
    }
    close $stream
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

switch -- $step {
    load {
        # LEF and Liberty of both levels, beside the kit's own views, each
        # corner's Liberty in a corner of its own
        define_corners {*}$corners
        begin load
        read_lef [need $platform/lef/sg13g2_tech.lef]
        read_lef [need $platform/lef/sg13g2_stdcell.lef]
        foreach master $sram_masters {
            set lef $platform/lef/$master.lef
            if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$master.lef }
            read_lef [need $lef]
        }
        foreach level {eddy_engine eddy_pic} {
            read_lef [view $level .lef]
            foreach corner $corners { read_liberty -corner $corner [view $level _$corner.lib] }
        }
        end load
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        foreach level {eddy_engine eddy_pic} {
            set master [[ord::get_db] findMaster $level]
            if {$master eq "NULL"} {
                puts "FAULT no LEF macro $level after reading"
                continue
            }
            set pins [lmap term [$master getMTerms] { $term getName }]
            puts [format "LEFREAD %s size %.3f %.3f pins %d" $level \
                      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
                      [llength $pins]]
            foreach corner $corners {
                set cell [get_lib_cells -quiet ${level}_$corner/$level]
                if {$cell eq ""} {
                    puts "FAULT no Liberty cell $level in ${level}_$corner"
                    continue
                }
                puts [format "LIBREAD %s %s pins %d" $level $corner \
                          [llength [get_lib_pins -quiet ${level}_$corner/$level/*]]]
            }
        }
    }

    liberty {
        # Liberty alone, for a timer that reads no LEF
        define_corners {*}$corners
        begin liberty
        foreach level {eddy_engine eddy_pic} {
            foreach corner $corners { read_liberty -corner $corner [view $level _$corner.lib] }
        }
        end liberty
        foreach level {eddy_engine eddy_pic} {
            foreach corner $corners {
                set cell [get_lib_cells -quiet ${level}_$corner/$level]
                if {$cell eq ""} {
                    puts "FAULT no Liberty cell $level in ${level}_$corner"
                    continue
                }
                puts [format "LIBREAD %s %s pins %d" $level $corner \
                          [llength [get_lib_pins -quiet ${level}_$corner/$level/*]]]
            }
        }
    }

    sdc {
        # Each mode's constraints on its own netlist, with nothing unmatched
        set level [setting CHECK_LEVEL]
        set mode  [setting CHECK_MODE]
        link_level $level slow_1p08V_125C
        begin "sdc $level $mode"
        read_sdc [view $level .$mode.sdc]
        end "sdc $level $mode"
        puts [format "CLOCKS %s %s %s" $level $mode [lsort [lmap clock [all_clocks] { get_name $clock }]]]
    }

    spef {
        # Each corner's parasitics on its own netlist, every driven net annotated
        set level  [setting CHECK_LEVEL]
        set corner [setting CHECK_CORNER]
        link_level $level $corner
        read_sdc [view $level .func.sdc]
        begin "spef $level $corner"
        read_spef [view $level _$corner.spef]
        end "spef $level $corner"
        annotation "$level $corner"
    }

    flat {
        # Both levels flat, each with its own parasitics of the corner
        set corner [setting CHECK_CORNER]
        read_cell_libs $corner
        read_verilog [view eddy_pic .v]
        read_verilog [view eddy_engine .v]
        link_design eddy_pic
        begin "flat $corner"
        read_sdc [need [setting CHECK_COMPARE_SDC]]
        read_spef [view eddy_pic _$corner.spef]
        foreach engine $engines { read_spef -path $engine [view eddy_engine _$corner.spef] }
        end "flat $corner"
        annotation "flat $corner"
        write_port_slacks $out/flat_$corner.slacks
    }

    model {
        # The top's model alone, in a wrapper with the same ports
        set corner [setting CHECK_CORNER]
        read_liberty [view eddy_pic _$corner.lib]
        read_verilog [need [setting CHECK_WRAPPER]]
        link_design handoff_model
        begin "model $corner"
        read_sdc [need [setting CHECK_COMPARE_SDC]]
        end "model $corner"
        write_port_slacks $out/model_$corner.slacks
    }

    default { error "handoff_check: unknown step $step" }
}

puts "SESSION DONE $step"
