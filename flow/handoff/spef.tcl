# ==============================================================================
# spef.tcl
# Extracted parasitics of one level, before the corner's scaling
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. $::env(HANDOFF_FLOW) setup.tcl]

# A session of its own for each corner, with no timing loaded
read_db $out_dir/final.odb
restore_cut_resistances
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
