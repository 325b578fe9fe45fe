# ==============================================================================
# abstract.tcl
# Engine LEF abstract and timing view of one corner
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# One corner a run: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner_name $::env(VIEW_CORNER)
set corner [lindex [lmap {key value} [array get cell_corner] {
    if {$value eq $corner_name} { set key } else { continue }
}] 0]
if {$corner eq ""} { error "abstract.tcl: unknown corner $corner_name" }

# The views come from the routed engine with its built tree, so the top sees
# the engine's clock insertion delay and its extracted wires.
set ::clock_tree_built 1
open_stage final $corner
set_propagated_clock [all_clocks]
read_spef [corner_spef final $corner]

set abstract_dir $out_dir/abstract
file mkdir $abstract_dir

write_timing_model -library_name ${design}_$corner_name -cell_name $design \
    $abstract_dir/${design}_$corner_name.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef

    # TopMetal1 holds only the supply straps, which are pins of their own. The
    # layer's blanket obstruction is dropped so that the top can route between
    # the straps across the engine.
    set file [open $abstract_dir/$design.lef]
    set text [read $file]
    close $file
    set obstruction {\n\s*LAYER TopMetal1 ;\n\s*RECT[^;]*;(?=\n\s*END)}
    if {![regsub $obstruction $text {} text]} {
        error "abstract.tcl: no TopMetal1 obstruction in $design.lef"
    }
    set file [open $abstract_dir/$design.lef w]
    puts -nonewline $file $text
    close $file
}
