# ==============================================================================
# clock_slew.tcl
# Clock-tree slews of one level, mode and corner
# ==============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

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

set level    [setting CLOCK_SLEW_LEVEL eddy_engine]
set mode     [setting CLOCK_SLEW_MODE func]
set corner   [setting CLOCK_SLEW_CORNER slow_1p08V_125C]
set limit    [setting CLOCK_SLEW_LIMIT 0.25]
set run_dir  [file normalize [setting CLOCK_SLEW_RUN $root/build/signoff/$level]]
set database [file normalize [setting CLOCK_SLEW_DB $root/build/$level/final.odb]]
set out_dir  [file normalize [setting CLOCK_SLEW_OUT $root/build/clock_slew/$level/$mode/$corner]]
file mkdir $out_dir
if {![string is double -strict $limit] || $limit <= 0} { fail "CLOCK_SLEW_LIMIT must be a positive time in ns, not $limit" }

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The libraries and parasitics are those that sign-off's own timing run of
# this mode and corner named, on the flow's final database
set run_tcl [need_file $run_dir/timing/$mode/$corner/sta.tcl]
set stream  [open $run_tcl]
set text    [read $stream]
close $stream
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs] || [llength $libs] == 0} {
    fail "no libraries named in $run_tcl"
}
if {![regexp {set ::so::spef "([^"]*)"} $text -> spef] || $spef eq ""} {
    fail "no parasitics named in $run_tcl"
}
set spef [need_file [setting CLOCK_SLEW_SPEF $spef]]

foreach lib $libs { read_liberty [need_file $lib] }
read_db [need_file $database]

set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc [need_file $root/constraints/$level.sdc]
cd $here
set_propagated_clock [all_clocks]

# Names in the file must use the timer's own divider
set divider ""
set stream [open $spef]
while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} break
    if {[string match "*NAME_MAP*" $line] || [string match "*D_NET*" $line]} break
}
close $stream
if {$divider ne "/"} { fail "divider '$divider' in $spef, where / is read" }
if {[catch {read_spef $spef} message]} { fail "parasitics not read from $spef: $message" }

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

proc worst_slew {pin} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} { set slew [expr {max($slew, [$vertex slew $edge max])}] }
    }
    return [expr {$slew * 1e9}]
}

if {[llength [all_clocks]] == 0} { fail "no clocks in mode $mode" }
set register_clocks {}
foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] 1 }

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 1} { dict set unannotated [lindex $words 0] 1 }
}

set pin_file [open $out_dir/clock_pins.tsv w]
puts $pin_file [join {pin cell kind slew_ns} \t]
set worst {}
set kind_count {}
set over {}
set count 0
set bare_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} continue
    set pins [get_pins -quiet -of_objects $sta_net]
    set clocked 0
    foreach pin $pins {
        if {[sta::is_clock $pin]} { set clocked 1; break }
    }
    if {!$clocked || [llength $pins] + [llength [get_ports -quiet -of_objects $sta_net]] < 2} continue

    foreach pin $pins {
        set name [get_full_name $pin]
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        set cell [$master getName]
        set lib_cell [[$pin instance] liberty_cell]
        if {[sta::pin_direction $pin] eq "output"} {
            set kind driver
            if {[dict exists $unannotated $name]} { lappend bare_nets [$net getName] }
        } elseif {$cell eq "eddy_engine"} {
            set kind engine
        } elseif {[$master isBlock]} {
            set kind sram
        } elseif {[dict exists $register_clocks $name]} {
            set kind register
        } elseif {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
            set kind buffer
        } else {
            set kind gate
        }
        set slew [worst_slew $pin]
        puts $pin_file [join [list $name $cell $kind [format %.4f $slew]] \t]
        incr count
        dict incr kind_count $kind
        if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew $name]
        }
        if {$slew > $limit} { lappend over [list $name $cell $kind $slew] }
    }
}
close $pin_file

if {$count == 0} { fail "no clock pins found in $level, mode $mode" }
if {[llength $bare_nets]} {
    fail "[llength $bare_nets] clock nets without parasitics, first [lindex $bare_nets 0]"
}
foreach kind {register sram engine} {
    if {[dict exists $worst $kind] && [lindex [dict get $worst $kind] 0] <= 0.0} {
        fail "no slew at the $kind clock pins, so the clocks were not propagated"
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

foreach kind [lsort [dict keys $worst]] {
    lassign [dict get $worst $kind] slew name
    puts [format "CLOCK_SLEW %-12s %-8s %-16s %-9s %6d %7.3f %s" $level $mode $corner $kind \
              [dict get $kind_count $kind] $slew $name]
}
foreach item [lsort -real -decreasing -index 3 $over] {
    lassign $item name cell kind slew
    puts [format "OVER %-12s %-8s %-16s %-9s %7.3f %s (%s)" $level $mode $corner $kind $slew $name $cell]
}
puts [format "clock pins: %d read, %d over %.3f ns" $count [llength $over] $limit]
puts "CLOCK SLEW DONE: $level $mode $corner"
exit [expr {[llength $over] ? 3 : 0}]
