# ==============================================================================
# check_floorplan.tcl
# Placed level held to its floorplan and scan targets
# ==============================================================================

set level $::env(CHECK_LEVEL)
source [file join [file dirname [file normalize [info script]]] .. flow $level setup.tcl]

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}
proc pass {text} { puts "ok:   $text" }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

switch -- $level {
    engine {
        # 52% routed within one point, less the 1.4 points that the tree and
        # the routed repairs add after placement
        set target(util_min)      49.6
        set target(util_max)      51.6
        set target(halo)          10.0
        set target(channel)       40.0
        set target(max_layer)     Metal5
        set target(supply_layer)  TopMetal1
        set target(chains)        {clk 12}
        set target(chain_max)     1000
        set target(orients)       {R0 MX}
    }
    top {
        set target(util_min)      50.0
        set target(util_max)      90.0
        set target(halo)          10.0
        set target(channel)       40.0
        set target(max_layer)     TopMetal1
        set target(supply_layer)  TopMetal2
        set target(chains)        {clk 8 cfg_clk 1}
        set target(chain_max)     1000
        set target(orients)       {R0 MX}
    }
    default { error "check_floorplan: unknown level $level" }
}

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set die   [$block getDieArea]
set core  [$block getCoreArea]

set srams {}
set cells {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $name]} {
        lappend srams $inst
    } elseif {![[$inst getMaster] isBlock]} {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set util [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {$util < $target(util_min) || $util > $target(util_max)} {
    miss [format "utilization %.1f%% outside %.0f to %.0f%%" $util $target(util_min) $target(util_max)]
} else {
    pass [format "utilization %.1f%%" $util]
}

# ------------------------------------------------------------------------------
# Keep-outs and SRAM orientation
# ------------------------------------------------------------------------------

if {$macro_halo < $target(halo)} {
    miss "flow halo $macro_halo um under $target(halo) um"
}

# Pins on the bottom edge in R0 and on the top edge in MX
proc pin_edge {inst} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} { return [list top [$box yMax]] }
    return [list bottom [$box yMin]]
}

set close 0
foreach inst $srams {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni $target(orients)} {
        miss "$name turned [$inst getOrient], its Metal4 supply pins must stay upright"
    }
    lassign [pin_edge $inst] side edge
    if {$side eq "bottom" && $edge - [$core yMin] < $target(channel) * $dbu && $edge > [$core yMin] + $dbu} {
        miss "$name faces the core edge with its pins"
    }
    foreach other $srams {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] >= [$obox xMax] || [$obox xMin] >= [$box xMax]} continue
        if {$side eq "top"} {
            set gap [expr {[$obox yMin] - $edge}]
        } else {
            set gap [expr {$edge - [$obox yMax]}]
        }
        if {$gap >= 0 && $gap < $target(channel) * $dbu} {
            miss "$name has [format %.1f [um $gap]] um in front of its pins to [$other getName]"
        }
    }
    if {$side eq "bottom" && [$box yMin] <= [$core yMin]} {
        miss "$name has its pins on the core edge"
    }
    set halo [expr {int(($macro_halo - 0.01) * $dbu)}]
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cbox xMax] &&
            [$cbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cbox yMax]} {
            incr close
        }
    }
}
if {$close} { miss "$close cells inside the SRAM keep-outs" } else { pass "[llength $srams] SRAMs, keep-outs clear" }

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMax] >= [$die xMax] - 1} { return east }
    if {[$box xMin] <= [$die xMin] + 1} { return west }
    if {[$box yMax] >= [$die yMax] - 1} { return north }
    if {[$box yMin] <= [$die yMin] + 1} { return south }
    return inside
}

set wrong 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    set want [expected_side $name]
    if {$side ne $want} {
        if {$wrong < 10} { miss "$name on the $side edge, wanted $want" }
        incr wrong
        continue
    }
    if {![pin_in_span $bterm]} {
        if {$wrong < 10} { miss "$name outside the port span of its edge" }
        incr wrong
    }
}
if {!$wrong} { pass "pins on their edges" }

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set tech [$block getTech]
set max_level [[$tech findLayer $target(max_layer)] getRoutingLevel]
if {$max_layer ne $target(max_layer)} { miss "flow routes up to $max_layer, target $target(max_layer)" }
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply && [$layer getName] ne $target(supply_layer)} {
                miss "[$bterm getName] has a supply pin on [$layer getName]"
            }
            if {!$supply && [$layer getRoutingLevel] > $max_level} {
                miss "[$bterm getName] on [$layer getName], over $target(max_layer)"
            }
        }
    }
}
foreach net {VDD VSS} {
    set found 0
    set supply [$block findNet $net]
    if {$supply eq "NULL"} { miss "no supply net $net"; continue }
    foreach bterm [$supply getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $target(supply_layer)} { set found 1 }
            }
        }
    }
    if {!$found} { miss "$net has no pin on $target(supply_layer)" }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is traced from its scan input through the SCD pins, and through
# the buffers and inverters that repair and the port buffers put in between
proc net_reach {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            switch -glob -- [[$inst getMaster] getName] {
                sg13g2_buf_* { set out [[$inst findITerm X] getNet] }
                sg13g2_inv_* { set out [[$inst findITerm Y] getNet] }
                default      { continue }
            }
            if {$out ne "NULL" && $out ni $nets} { lappend nets $out }
        }
    }
    return $nets
}

proc trace_chain {bterm} {
    set net [$bterm getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set next ""
        foreach reached [net_reach $net] {
            foreach out [$reached getBTerms] {
                if {[$out getIoType] eq "OUTPUT" && [string match scan_out* [$out getName]]} {
                    return [list $flops [$out getName]]
                }
            }
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
            }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    return [list $flops ""]
}

set on_chain 0
array set chains_of {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    if {![own_chain [$bterm getName]]} continue
    lassign [trace_chain $bterm] flops out
    set name [$bterm getName]
    if {$out eq ""} { miss "chain from $name reaches no scan output"; continue }
    if {![llength $flops]} { miss "chain from $name holds no flop"; continue }
    set length [llength $flops]
    incr on_chain $length
    if {$length > $target(chain_max)} { miss "chain $name has $length flops, over $target(chain_max)" }
    set last [[lindex $flops end] getName]
    if {[string match *sync*stage1* $last]} { miss "chain $name ends on synchronizer stage $last" }
    set clock [chain_clock [lindex $flops 0]]
    lappend chains_of($clock) $length
}
foreach {clock count} $target(chains) {
    set found [expr {[info exists chains_of($clock)] ? [llength $chains_of($clock)] : 0}]
    if {$found != $count} {
        miss "$found chains on $clock, target $count"
    } else {
        pass "$count chains on $clock: $chains_of($clock)"
    }
}
set scan_flops 0
foreach cell $cells {
    if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != $on_chain} { miss "$scan_flops scan flops, $on_chain on chains" }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "floorplan: $misses targets missed"
    exit 1
}
puts "floorplan: all targets met"
exit 0
