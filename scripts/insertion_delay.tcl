# ==============================================================================
# insertion_delay.tcl
# Clock insertion delay through both levels against its budgets
# ==============================================================================

# Sourced by flat_timing.tcl once the flat design, its SDC and its parasitics
# are loaded.
if {[info commands fail] eq "" || ![info exists corners] || ![info exists engines]} {
    puts "FAIL: insertion_delay.tcl runs inside flat_timing.tcl"
    exit 1
}

set insertion_limit [setting INSERTION_LIMIT_NS   5.1]
set trunk_limit     [setting TRUNK_LIMIT_NS       1.8]
set tree_limit      [setting ENGINE_TREE_LIMIT_NS 2.8]
set clock_name      clk

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Clock gates are no sinks, so only edge-triggered registers and the SRAMs'
# port clocks count. The SRAMs' BIST clocks are tied off.
set flop_pins [all_registers -edge_triggered -clock_pins]
set sram_pins {}
foreach cell [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        foreach pin [get_pins -quiet [get_full_name $cell]/?_CLK] { lappend sram_pins $pin }
    }
}
if {![llength $flop_pins] || ![llength $sram_pins]} {
    fail "found [llength $flop_pins] flop and [llength $sram_pins] SRAM clock pins"
    finish
}

proc owner {pin} {
    set name [get_full_name $pin]
    foreach engine $::engines {
        if {[string first $engine/ $name] == 0} { return $engine }
    }
    return top
}

# Leaf pins fed by the clock net just inside each engine's clk pin
set entry_pins {}
foreach engine $engines {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $engine/$clock_name]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        fail "no clock load behind $engine/$clock_name"
        finish
    }
    dict set entry_pins $engine $pins
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Early and late arrival of the clock's rising edge, or the clock that
# reaches the pin instead
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_full_name $pin]]
    if {[regexp "\\($::clock_name \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        return [list $::clock_name $early $late]
    }
    if {[regexp {\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> other early late]} {
        return [list $other $early $late]
    }
    return {}
}

proc spread {values} {
    if {![llength $values]} { return {{} {}} }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc show {corner group count early late skew limit} {
    set result [expr {$late > $limit ? "MISS" : "ok"}]
    puts [format "%-8s %-18s %-22s %6d %8.3f %8.3f %8s %6.2f %s" $::mode $corner $group $count \
        $early $late $skew $limit $result]
    if {$late > $limit} {
        fail "$::mode $corner $group insertion [format %.3f $late] ns over $limit ns"
    }
}

set entry_early [dict create]
set entry_late  [dict create]

puts ""
puts [format "%-8s %-18s %-22s %6s %8s %8s %8s %6s %s" mode corner group sinks min_ns max_ns skew_ns limit result]

foreach corner $corners {
    set scene [sta::find_scene $corner]
    set early_all {}
    set late_all  {}
    set late_flop {}
    set other     0
    set unclocked {}
    set late_in   [dict create]
    set early_in  [dict create]

    foreach {kind pins} [list flop $flop_pins sram $sram_pins] {
        foreach pin $pins {
            set arrival [clock_arrival $pin $corner]
            if {![llength $arrival]} {
                lappend unclocked [get_full_name $pin]
                continue
            }
            lassign $arrival clock early late
            if {$clock ne $clock_name} {
                incr other
                continue
            }
            lappend early_all $early
            lappend late_all  $late
            if {$kind eq "flop"} { lappend late_flop $late }
            set group [owner $pin]
            if {$group eq "top" && $kind eq "sram" && $level eq "eddy_pic"} { set group banks }
            dict lappend late_in  $group $late
            dict lappend early_in $group $early
        }
    }
    if {[llength $unclocked]} {
        fail "$mode $corner: [llength $unclocked] sinks have no clock arrival, first [lindex $unclocked 0]"
    }
    if {![llength $late_all]} {
        fail "$mode $corner: no sink of $clock_name"
        continue
    }

    # Whole tree, from the top's clk pin
    lassign [spread $early_all] smallest -
    lassign [spread $late_all]  -        largest
    lassign [spread $late_flop] flop_min flop_max
    show $corner "clk pin to sinks" [llength $late_all] $smallest $largest \
        [format %.3f [expr {$flop_max - $flop_min}]] $insertion_limit
    if {$other} {
        puts "         $other sinks of other clocks left out"
    }

    # Top trunk to the engines' clk pins
    set trunk       {}
    set trunk_early {}
    foreach engine $engines {
        foreach pin [dict get $entry_pins $engine] {
            set arrival [clock_arrival $pin $corner]
            if {[lindex $arrival 0] ne $clock_name} {
                fail "$mode $corner: no $clock_name arrival at [get_full_name $pin]"
                continue
            }
            lappend trunk [lindex $arrival 2]
            lappend trunk_early [lindex $arrival 1]
            dict lappend entry_early $corner.$engine [lindex $arrival 1]
            dict lappend entry_late  $corner.$engine [lindex $arrival 2]
        }
    }
    if {[llength $trunk]} {
        lassign [spread $trunk] trunk_min trunk_max
        show $corner "top trunk" [llength $trunk] [lindex [spread $trunk_early] 0] $trunk_max \
            [format %.3f [expr {$trunk_max - $trunk_min}]] $trunk_limit
    }

    # The top's own registers and the banks are balanced against the engines'
    # registers, so they share the trunk's and the engine tree's budgets
    set own       {}
    set own_early {}
    foreach group {top banks} {
        if {[llength $engines] && [dict exists $late_in $group]} {
            lappend own       {*}[dict get $late_in $group]
            lappend own_early {*}[dict get $early_in $group]
        }
    }
    if {[llength $own]} {
        lassign [spread $own] own_min own_max
        show $corner "top registers, banks" [llength $own] [lindex [spread $own_early] 0] $own_max \
            [format %.3f [expr {$own_max - $own_min}]] [expr {$trunk_limit + $tree_limit}]
    }

    # Each engine's own tree, counted from its entry
    set trees [expr {[llength $engines] ? $engines : {top}}]
    foreach engine $trees {
        if {![dict exists $late_in $engine]} {
            fail "$mode $corner: no sink of $clock_name in $engine"
            continue
        }
        set entry_min 0.0
        set entry_max 0.0
        if {$engine ne "top"} {
            set entry_min [lindex [spread [dict get $entry_early $corner.$engine]] 0]
            set entry_max [lindex [spread [dict get $entry_late  $corner.$engine]] 0]
        }
        lassign [spread [dict get $late_in $engine]] tree_min tree_max
        set tree_early [lindex [spread [dict get $early_in $engine]] 0]
        set name [expr {$engine eq "top" ? "engine tree" : "$engine tree"}]
        show $corner $name [llength [dict get $late_in $engine]] \
            [expr {$tree_early - $entry_min}] [expr {$tree_max - $entry_max}] \
            [format %.3f [expr {$tree_max - $tree_min}]] $tree_limit
    }
}
