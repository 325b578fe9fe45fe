# ==============================================================================
# model.tcl
# Timing model of one level at one corner
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. $::env(HANDOFF_FLOW) setup.tcl]

# One corner a session: with several loaded, the fast model would take the
# slow corner's delays and hide hold misses at the next level up.
set corner_name $::env(VIEW_CORNER)
set corner [lindex [lmap {key value} [array get cell_corner] {
    if {$value eq $corner_name} { set key } else { continue }
}] 0]
if {$corner eq ""} { error "model.tcl: unknown corner $corner_name" }

# The constraints are the resolved functional ones without set_driving_cell,
# so that the next level's own drivers are not counted twice. The parasitics
# are the corner's own, with its RC.
read_libs $corner
read_db $out_dir/final.odb
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${design}_$corner_name -cell_name $design $::env(HANDOFF_OUT)
