# ==============================================================================
# lef.tcl
# LEF abstract of one level for the next level up
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. $::env(HANDOFF_FLOW) setup.tcl]

read_db $out_dir/final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
