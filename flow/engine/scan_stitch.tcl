# ==============================================================================
# scan_stitch.tcl
# Engine scan chains stitched by location
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage global_place

set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set lengths [scan_stitch clk $chain_ports $scan_max_len]

set out [open $out_dir/scan_chains.txt w]
puts $out "clk $lengths"
close $out

save_stage scan_stitch
