# ==============================================================================
# abstract.tcl
# Engine LEF abstract and one timing view
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# One corner a run: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner_name $::env(VIEW_CORNER)
set corner [lindex [lmap {key value} [array get cell_corner] {
    if {$value eq $corner_name} { set key } else { continue }
}] 0]
if {$corner eq ""} { error "abstract.tcl: unknown corner $corner_name" }

# ------------------------------------------------------------------------------
# View set and corner scale
# ------------------------------------------------------------------------------

# Sign-off's views take the capacitance scale that sign-off gives each corner.
# The top's layout reads views of its own, those that release 1.1 was closed
# against, whose fast corner is on the unscaled extraction. The layout views
# stay as they are until a release lays the top out again.
set view_set $::env(VIEW_SET)
set view_dir(signoff) $out_dir/abstract
set view_dir(layout)  $out_dir/abstract/layout

set cap_scale(signoff,slow) $slow_cap_scale
set cap_scale(signoff,typ)  1.00
set cap_scale(signoff,fast) 0.88
set cap_scale(layout,slow)  $slow_cap_scale
set cap_scale(layout,typ)   1.00
set cap_scale(layout,fast)  1.00

set purpose(signoff) "as sign-off times this corner"
set purpose(layout)  "as release 1.1 closed the top, the view that the top's layout reads"

if {![info exists view_dir($view_set)]} { error "abstract.tcl: unknown view set $view_set" }
set abstract_dir $view_dir($view_set)
file mkdir $abstract_dir
set scale $cap_scale($view_set,$corner)

# The scale goes into a copy's *C_UNIT, which the timer applies to every value.
# write_scaled_spef of the stages knows only the slow scale, and common.tcl is
# an input of every layout stage, so the copy is written here.
proc scaled_spef_copy {source target scale} {
    set in  [open $source]
    set out [open $target w]
    set scaled 0
    for {set line_number 0} {$line_number < 40 && [gets $in line] >= 0} {incr line_number} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            set scaled 1
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} { error "abstract.tcl: no *C_UNIT line in the header of $source" }
}

set spef $out_dir/final.spef
if {$scale != 1.0} {
    set spef $abstract_dir/final_$corner_name.spef
    scaled_spef_copy $out_dir/final.spef $spef $scale
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# The views come from the routed engine with its built tree, so the top sees
# the engine's clock insertion delay and its extracted wires.
set ::clock_tree_built 1
open_stage final $corner
set_propagated_clock [all_clocks]
read_spef $spef

set view $abstract_dir/${design}_$corner_name.lib
write_timing_model -library_name ${design}_$corner_name -cell_name $design $view
if {$spef ne "$out_dir/final.spef"} { file delete $spef }

# Corner and scale in the view's comment
set file [open $view]
set text [read $file]
close $file
set rc_name [expr {$scale > 1.0 ? "max RC" : $scale < 1.0 ? "min RC" : "nominal RC"}]
set comment [format {%s, routed extraction with capacitance times %.2f (%s) %s} \
                 $corner_name $scale $rc_name $purpose($view_set)]
if {![regsub -line {^(\s*comment\s*:\s*)"";$} $text "\\1\"$comment\";" text]} {
    error "abstract.tcl: no empty comment in the header of $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "abstract.tcl: $view, $comment"

if {$view_set eq "signoff" && $corner eq "slow"} {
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
