# ==============================================================================
# synth.tcl
# gatesyn synthesis of one level, engine or top
# ==============================================================================

lassign $argv top out_dir
file mkdir $out_dir

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_lef -tech $::env(SYN_TECH_LEF)
foreach lef [env_list SYN_LEFS] { read_lef -library $lef }

foreach lib [env_list SYN_LIBS] { read_liberty $lib }
set_dont_use [env_list SYN_DONT_USE]

# ------------------------------------------------------------------------------
# Settings, before the design is linked
# ------------------------------------------------------------------------------

# Registers keep their source names and are never merged, so the register
# check at sign-off can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

foreach box [env_list SYN_BLACKBOX] { read_rtl -blackbox $box }
read_rtl -top $top {*}[env_list SYN_RTL]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYN_SDC)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/synth.v
