# ==============================================================================
# checks.tcl
# Engine constraint, macro and supply checks for CI
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set stage $::env(CHECK_STAGE)
set failures {}

proc fail {text} {
    puts "FAIL: $text"
    lappend ::failures $text
}

read_libs slow
read_db $out_dir/$stage.odb

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Every query of the SDC must find something: the queries are wrapped so that
# an empty answer without -quiet is a failure.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [strict_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename strict_$query $query
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

estimate_parasitics -placement
with_output_to_variable text { check_setup -verbose }
if {[string trim $text] ne ""} {
    puts $text
    fail "check_setup reports problems"
}
with_output_to_variable text { report_checks -unconstrained -format end -path_delay max }
if {[regexp -nocase {unconstrained} $text]} {
    puts $text
    fail "unconstrained paths"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set dbu  [[[block] getTech] getDbUnitsPerMicron]
set core [[block] getCoreArea]
set grid [expr {int(0.005 * $dbu)}]
set macros [insts_of_master RM_IHPSG13_*]
if {[llength $macros] != [llength $sram_masters] + 1} {
    fail "[llength $macros] SRAMs, expected three"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX}} { fail "$name is turned [$inst getOrient]; its Metal4 supply pins must stay upright" }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
# Standard cells are legal only after detailed placement
if {$stage eq "detail_place" && [catch {check_placement} err]} { fail "check_placement: $err" }

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} err]} { fail "grid $net: $err" }
    if {[[[block] findNet $net] getSWires] eq ""} { fail "$net has no grid" }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
    puts "checks: [llength $failures] failed"
    exit 1
}
puts "checks: all passed"
