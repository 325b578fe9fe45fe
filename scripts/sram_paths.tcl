# ==============================================================================
# sram_paths.tcl
# Distances from the engine's SRAMs to their loads and ports
# ==============================================================================

# Run in the layout tool with FLOW_DIR (the flow folder whose engine setup
# applies) and DB (a routed engine database). For each SRAM it prints the
# distance from its centre to the centroid of the regen_data ports, and the
# mean distance from each register under a DOUT pin to that register's loads.

source $::env(FLOW_DIR)/engine/setup.tcl
read_libs slow
read_db $::env(DB)

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Centroid of the drain's output ports
set sum_x 0.0
set sum_y 0.0
set ports 0
foreach bterm [$block getBTerms] {
    if {![string match regen_data* [$bterm getName]]} continue
    lassign [centre [$bterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr ports
}
if {$ports == 0} { error "sram_paths: no regen_data ports" }
set port_x [expr {$sum_x / $ports}]
set port_y [expr {$sum_y / $ports}]

# Each SRAM's data registers and their loads
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set total 0.0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isOutputSignal]} continue
            set register [$sink getInst]
            set q [$register findITerm Q]
            if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
            lassign [centre [$register getBBox]] rx ry
            foreach load [[$q getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                lassign [centre [[$load getInst] getBBox]] lx ly
                set total [expr {$total + abs($lx - $rx) + abs($ly - $ry)}]
                incr loads
            }
        }
    }
    if {$loads == 0} { error "sram_paths: no data register found under [$inst getName]" }
    lassign [centre [$inst getBBox]] mx my
    puts [format "%-26s to regen_data %5.0f um   register to load %4.0f um over %d loads" \
              [$inst getName] [expr {abs($mx - $port_x) + abs($my - $port_y)}] [expr {$total / $loads}] $loads]
}
