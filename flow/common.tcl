# ==============================================================================
# common.tcl
# Kit views, wire values and procedures for both levels
# ==============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir  $::env(OUT_DIR)
set src_dir  [file dirname [file normalize [info script]]]

# Sign-off reads layouts with the platform's LEF, which lacks some via rules
# of the kit's, so the layout is built with the same files.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef

proc sram_lef {master} {
    set lef $::platform/lef/$master.lef
    if {[file exists $lef]} { return $lef }
    return $::kit/sg13g2_sram/lef/$master.lef
}

# Corner names of the cells and of the SRAMs
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ)  typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ)  typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

proc read_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters { read_lef [sram_lef $master] }
    foreach lef $::block_lefs { read_lef $lef }
}

# With a scene name, the views go to that timing corner of several
# The cells' Liberty is the platform's copy, which sign-off reads too. The
# kit's own is a later revision with other pin capacitances.
proc read_libs {corner {scene ""}} {
    set to [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_liberty {*}$to $::platform/lib/sg13g2_stdcell_$::cell_corner($corner).lib
    foreach master $::sram_masters {
        read_liberty {*}$to $::kit/sg13g2_sram/lib/${master}_$::sram_corner($corner).lib
    }
    foreach lib [block_libs $corner] { read_liberty {*}$to $lib }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    restore_cut_resistances
}

# Resistance per cut of every via layer, as the technology LEF gives it
proc lef_cut_resistances {lef} {
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set found {}
    foreach {match name body} [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n((?:.*\n)*?)END\s+\1\s*$} $text] {
        if {![regexp -line {^\s*TYPE\s+CUT\s*;} $body]} continue
        if {[regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} { dict set found $name $ohms }
    }
    if {[dict size $found] == 0} { error "lef_cut_resistances: no cut layer with a resistance in $lef" }
    return $found
}
set cut_resistances [lef_cut_resistances $tech_lef]

# setRC.tcl gives each via layer a tenth of the LEF's resistance per cut (2
# ohm against 20 on Via1 to Via4), and the layout tool keeps its values in the
# database's technology, where extraction reads them. Sign-off extracts with
# the LEF's values, so the cut layers get them back after every setRC.tcl.
# Without this a column crossing with a hundred vias read 831 ohm against
# sign-off's 2,774.
proc restore_cut_resistances {} {
    set tech [ord::get_db_tech]
    dict for {name ohms} $::cut_resistances {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "restore_cut_resistances: no layer $name in the database" }
        $layer setResistance $ohms
    }
}

proc open_stage {stage {corner slow}} {
    read_libs $corner
    read_db $::out_dir/$stage.odb
    read_constraints
}

# From the clock tree on, setup is judged at the slow corner and hold at both
set corners slow
proc open_stage_corners {stage} {
    set ::corners {slow fast}
    define_corners {*}$::corners
    foreach corner $::corners { read_libs $corner $corner }
    read_db $::out_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    write_db $::out_dir/$stage.odb
}

# ------------------------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------------------------

set rc_rules $platform/IHP_rcx_patterns.rules

# Sign-off times the slow corner on its extraction with every capacitance
# times 1.12, so the flow does the same with its own
set slow_cap_scale 1.12

# The SPEF that a corner reads: the slow one takes a copy whose capacitance
# unit carries the scale, which the timer applies to every value in the file
proc corner_spef {name corner} {
    if {$corner ne "slow"} { return $::out_dir/$name.spef }
    return $::out_dir/${name}_slow.spef
}

proc write_scaled_spef {name} {
    set source $::out_dir/$name.spef
    set target [corner_spef $name slow]
    set in  [open $source]
    set out [open $target w]
    set scaled 0
    for {set line_number 0} {$line_number < 40 && [gets $in line] >= 0} {incr line_number} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $::slow_cap_scale}] $unit"
            set scaled 1
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} { error "write_scaled_spef: no *C_UNIT line in the header of $source" }
}

# Extract, write NAME.spef and its scaled copy, and read each corner's file
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::out_dir/$name.spef
    write_scaled_spef $name
    foreach corner $::corners { read_spef -corner $corner [corner_spef $name $corner] }
}

# The routed repair extracts for itself, once for both corners. It is given
# rules with every capacitance times the slow scale (the coupling and ground
# columns of each table row), so its setup and slew are read as sign-off reads
# them. Hold at the fast corner is then read on 12% more load than the
# corner's own, which the final extraction checks. The resistance tables hold
# a second distance in that column and stay as they are.
proc scaled_rules {} {
    set target $::out_dir/rc_slow.rules
    set in  [open $::rc_rules]
    set out [open $target w]
    set rows 0
    set resistance_table 0
    while {[gets $in line] >= 0} {
        if {[string match "Metal *" $line]} { set resistance_table [string match "* RESOVER*" $line] }
        if {!$resistance_table &&
            [regexp {^([0-9.eE+-]+) ([0-9.eE+-]+) ([0-9.eE+-]+) ([0-9.eE+-]+)$} $line -> distance coupling ground resistance]} {
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $::slow_cap_scale}] \
                          [expr {$ground * $::slow_cap_scale}] $resistance]
            incr rows
        }
        puts $out $line
    }
    close $in
    close $out
    if {$rows == 0} { error "scaled_rules: no table rows in $::rc_rules" }
    return $target
}

# ------------------------------------------------------------------------------
# Tracks and layers
# ------------------------------------------------------------------------------

# The platform's tracks miss the cells' grid, so every routing layer below the
# thick metals gets the cells' own pitches.
proc make_level_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc block {} { return [ord::get_db_block] }

proc insts_of_master {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu    [[[block] getTech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# ------------------------------------------------------------------------------
# Registers at SRAM outputs
# ------------------------------------------------------------------------------

# An SRAM's read data leaves little of the cycle at the slow corner, and the
# placer pulls its data registers toward their loads. Each register whose D an
# SRAM output drives, with any single buffers that placement put in between,
# is set just outside the SRAM's pin edge under its pin, and detailed
# placement then makes them legal.
proc place_output_registers {macros} {
    set dbu   [[[block] getTech] getDbUnitsPerMicron]
    set core  [[block] getCoreArea]
    set halo  [expr {round(($::macro_halo + 0.5) * $dbu)}]
    set row   [expr {round($::row_height * $dbu)}]
    set moved 0
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$macro getOrient] in {MX R180}} {
            set y [expr {[$box yMax] + $halo}]
        } else {
            set y [expr {[$box yMin] - $halo - $row}]
        }
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] found x
            if {!$found} continue
            set chain {}
            set register ""
            set net [$iterm getNet]
            while {$register eq "" && [llength $chain] < 8} {
                set sinks {}
                foreach sink [$net getITerms] {
                    if {![$sink isOutputSignal]} { lappend sinks $sink }
                }
                if {[llength $sinks] != 1} break
                set sink [lindex $sinks 0]
                set inst [$sink getInst]
                if {[$inst isFixed]} break
                lappend chain $inst
                if {[[$sink getMTerm] getName] eq "D"} {
                    set register $inst
                } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    set net [[$inst findITerm X] getNet]
                    if {$net eq "NULL"} break
                } else {
                    break
                }
            }
            if {$register eq ""} continue
            foreach inst $chain {
                set width [[$inst getMaster] getWidth]
                set left  [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
                $inst setLocation $left $y
                $inst setPlacementStatus PLACED
            }
            incr moved
        }
    }
    puts "place_output_registers: $moved registers moved to their SRAM pins"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$}       -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
    global_connect
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Cells and macros over the core, as sign-off counts utilization
proc utilization {} {
    set dbu  [[[block] getTech] getDbUnitsPerMicron]
    set core [[block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [expr {100.0 * $used / $core_area}]
}

proc count_cells {} {
    set cells 0
    set macros 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
        } elseif {![string match sg13g2_fill_* [$master getName]]} {
            incr cells
        }
    }
    return [list $cells $macros]
}

# One line of figures a stage, read into runs/runs.csv. Extra figures come as
# name and value pairs. Without a kind of estimate, the parasitics read last
# stand.
proc write_figures {stage {parasitics -placement} {extra {}}} {
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    set wns  [sta::worst_slack -max]
    set tns  [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    lassign [count_cells] cells macros
    set area [expr {[sta::format_area [rsz::design_area] 0]}]
    set line [format "stage=%s wns=%.3f tns=%.2f hold=%.3f util=%.1f cells=%d macros=%d area=%s" \
                  $stage $wns $tns $hold [utilization] $cells $macros $area]
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            append line [format " wns_%s=%.3f hold_%s=%.3f" $corner [sta::worst_slack -max -corner $corner] \
                             $corner [sta::worst_slack -min -corner $corner]]
        }
    }
    foreach {name value} $extra { append line " $name=$value" }
    puts $line
    set out [open $::out_dir/$stage.figures w]
    puts $out $line
    close $out
}

# Least and most insertion delay at the registers and SRAMs, their spread, and
# the worst setup skew between a launch and a capture pin (clock gates too),
# all at the slow corner
proc clock_figures {{clock clk}} {
    with_output_to_variable latency { report_clock_latency -clock $clock -corner slow -digits 3 }
    with_output_to_variable skew { report_clock_skew -clock $clock -corner slow -digits 3 }
    set figures {}
    if {[regexp {([0-9.]+)\s+([0-9.]+)\s+latency\s+([0-9.]+)\s+skew} $latency -> low high spread]} {
        lappend figures latency_min $low latency_max $high spread $spread
    } else {
        lappend figures latency_min unknown latency_max unknown spread unknown
    }
    lappend figures skew [expr {[regexp {([-0-9.]+)\s+setup skew} $skew -> value] ? $value : "unknown"}]
    return $figures
}

# ------------------------------------------------------------------------------
# Clock edges
# ------------------------------------------------------------------------------

proc worst_pin_slew {pin} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} { set slew [expr {max($slew, [$vertex slew $edge max])}] }
    }
    return $slew
}

# Every clock net whose slowest load edge is over the aim gets a buffer at its
# driver, which then drives the wire. This mends what the tree builder leaves
# slow outside its own levels: a clock gate's weak output, or cells put on a
# clock root by hand. Nets that the tree's own cells drive are left to the
# builder, since a buffer beside a strong driver gains nothing on a long wire.
# Call it on fresh parasitics and legalize afterwards.
proc sharpen_clock_nets {aim buffer_cell tree_cells} {
    set dbu [[[block] getTech] getDbUnitsPerMicron]
    set slow {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} continue
        set driver ""
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            if {[sta::pin_direction $pin] eq "output"} {
                set driver $pin
            } else {
                set worst [expr {max($worst, [worst_pin_slew $pin])}]
            }
        }
        if {$driver eq "" || ![sta::is_clock $driver] || $worst * 1e9 <= $aim} continue
        set instance [sta::sta_to_db_inst [$driver instance]]
        if {[[$instance getMaster] getName] in $tree_cells} continue
        lappend slow [list [$net getName] $instance $worst]
    }
    foreach item $slow {
        lassign $item name instance worst
        lassign [inst_center $instance] x y
        insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_sharpen -net_name clock_sharpen_net
        puts [format "sharpen_clock_nets: %s %.3f ns" $name [expr {$worst * 1e9}]]
    }
    puts "sharpen_clock_nets: [llength $slow] clock nets over $aim ns buffered"
    return [llength $slow]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# The odb cannot swap masters with other pins, so each flop is rebuilt under
# its own name with the same connections and its scan enable on scan_en.
proc scan_swap {} {
    set scan_en [port_net scan_en]
    set swapped 0
    foreach {plain scan} $::scan_pairs {
        set master [[ord::get_db] findMaster $scan]
        foreach inst [insts_of_master $plain] {
            set name  [$inst getName]
            set conns {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                    if {$net ne "NULL"} { lappend conns [[$iterm getMTerm] getName] $net }
                }
            }
            odb::dbInst_destroy $inst
            set new [odb::dbInst_create [block] $master $name]
            foreach {pin net} $conns { [$new findITerm $pin] connect $net }
            [$new findITerm SCE] connect $scan_en
            incr swapped
        }
    }
    puts "scan_swap: $swapped flops swapped"
    return $swapped
}

# Clock root of a flop: the port reached back through buffers, inverters and
# clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set in [$cell findITerm CLK]
        if {$in eq "NULL"} { set in [$cell findITerm A] }
        if {$in eq "NULL"} { return "" }
        set net [$in getNet]
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch the flops of one clock into chains by location: the flops are cut into
# vertical strips of equal count, one a chain, each walked in a serpentine of
# bands of rows. A chain never ends on the first stage of a synchronizer, whose
# output would reach scan_out before it settles.
proc scan_stitch {clock chain_ports max_length {band_rows 4}} {
    set flops {}
    foreach {plain scan} $::scan_pairs {
        foreach inst [insts_of_master $scan] {
            if {[clock_root $inst] eq $clock} { lappend flops [list $inst {*}[inst_center $inst]] }
        }
    }
    set count  [llength $flops]
    set chains [llength $chain_ports]
    if {$count == 0} { error "scan_stitch: no flops on $clock" }
    set length [expr {($count + $chains - 1) / $chains}]
    # Over-long chains are stitched anyway, so that the layout goes on; the
    # floorplan check fails on them.
    if {$length > $max_length} {
        puts "scan_stitch: WARNING $count flops on $clock need chains of $length, over $max_length"
    }

    set dbu  [[[block] getTech] getDbUnitsPerMicron]
    set band [expr {int($band_rows * 3.78 * $dbu)}]
    set flops [lsort -integer -index 1 $flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set keyed {}
        foreach flop $strip {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
        }
        set order [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] { lindex $item 0 }]

        set last [lindex $order end]
        if {[string match *sync*stage1* [$last getName]] && [llength $order] > 1} {
            set order [lreplace $order end-1 end $last [lindex $order end-1]]
        }

        lassign [lindex $chain_ports $chain] in_port out_port
        set previous [port_net $in_port]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [block] "scan_q_[llength $lengths]_[$inst getName]"]
                $q connect $previous
            }
        }
        connect_output_port $out_port $previous
        lappend lengths [llength $order]
    }
    puts "scan_stitch: $clock $count flops in chains of $lengths"
    return $lengths
}

# Drive an output port from a net, removing the tie cell that held it
proc connect_output_port {name net} {
    set bterm [[block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL" && $old ne $net} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        $bterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $bterm connect $net
}
