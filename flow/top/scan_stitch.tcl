# ==============================================================================
# scan_stitch.tcl
# Top-level scan chains stitched by location, per clock
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage global_place

set out [open $out_dir/scan_chains.txt w]
foreach {clock chains} [list clk $core_chains cfg_clk $cfg_chains] {
    set chain_ports [lmap chain $chains { list "scan_in\[$chain\]" "scan_out\[$chain\]" }]
    puts $out "$clock [scan_stitch $clock $chain_ports $scan_max_len]"
}
close $out

save_stage scan_stitch
