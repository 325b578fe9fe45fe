# ==============================================================================
# eddy_pic.sdc
# Top-level constraints for the func, capture and shift modes
# ==============================================================================

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

switch -- $mode {
    func    { set core_period 8.138; set cfg_period 20.0 }
    capture { set core_period 40.0;  set cfg_period 40.0 }
    shift   { set core_period 40.0;  set cfg_period 40.0 }
    default { error "eddy_pic.sdc: unknown mode $mode" }
}

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period  [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk cfg_clk}]

# ------------------------------------------------------------------------------
# Slew limits
# ------------------------------------------------------------------------------

set_max_transition 0.5 [current_design]                        ;# past 0.5 ns the router's and sign-off's slack part
set_max_transition -data_path  0.5  [get_clocks {clk cfg_clk}] ;# the same bound on every clocked data path
set_max_transition -clock_path 0.25 [get_clocks {clk cfg_clk}] ;# sharp edges keep the insertion split and skew at every corner

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]

switch -- $mode {
    func {
        set_case_analysis 0 [get_ports test_mode]  ;# tester holds functional mode
        if {!$scan_free} {
            set_case_analysis 0 [get_ports scan_en]  ;# no shift in functional mode
        }
    }
    capture {
        set_case_analysis 1 [get_ports test_mode]  ;# tester holds test mode
        set_case_analysis 0 [get_ports scan_en]    ;# flops capture their functional data
    }
    shift {
        set_case_analysis 1 [get_ports test_mode]  ;# tester holds test mode
        set_case_analysis 1 [get_ports scan_en]    ;# flops shift along the chains
    }
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside  [at_mean_arrival cfg_clk]

set sample_in  [get_ports {smp_data* smp_valid smp_block}]
set symbol_in  [get_ports sym_ready]
set symbol_out [get_ports {sym_data* sym_valid}]
set cfg_in     [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_out    [get_ports {cfg_ack cfg_rdata*}]
# Chain 56 holds the cfg_clk flops, so its scan ports are timed on cfg_clk
set core_scan {}
for {set chain 0} {$chain < 56} {incr chain} { lappend core_scan $chain }
set test_in      [get_ports [concat {rst_n test_mode scan_en} [lmap chain $core_scan { format {scan_in[%d]} $chain }]]]
set test_out     [get_ports [lmap chain $core_scan { format {scan_out[%d]} $chain }]]
set cfg_scan_in  [get_ports {scan_in[56]}]
set cfg_scan_out [get_ports {scan_out[56]}]

# Test ports, and every port in the test modes: 25% of the period
set core_test [expr {0.25 * $core_period}]
set cfg_test  [expr {0.25 * $cfg_period}]
if {$mode eq "func"} {
    set sample_budget 3.3
    set symbol_budget 3.7
    set cfg_budget    10.0
} else {
    set sample_budget $core_test
    set symbol_budget $core_test
    set cfg_budget    $cfg_test
}

# Sample port
set_input_delay  {*}$core_outside -max $sample_budget $sample_in
set_input_delay  {*}$core_outside -min 0.0            $sample_in

# Symbol port
set_input_delay  {*}$core_outside -max $symbol_budget $symbol_in
set_input_delay  {*}$core_outside -min 0.0            $symbol_in
set_output_delay {*}$core_outside -max $symbol_budget $symbol_out
set_output_delay {*}$core_outside -min 0.0            $symbol_out

# Register port
set_input_delay  {*}$cfg_outside  -max $cfg_budget    $cfg_in
set_input_delay  {*}$cfg_outside  -min 0.0            $cfg_in
set_output_delay {*}$cfg_outside  -max $cfg_budget    $cfg_out
set_output_delay {*}$cfg_outside  -min 0.0            $cfg_out

# Reset, test and scan ports
set_input_delay  {*}$core_outside -max $core_test     $test_in
set_input_delay  {*}$core_outside -min 0.0            $test_in
set_output_delay {*}$core_outside -max $core_test     $test_out
set_output_delay {*}$core_outside -min 0.0            $test_out
set_input_delay  {*}$cfg_outside  -max $cfg_test      $cfg_scan_in
set_input_delay  {*}$cfg_outside  -min 0.0            $cfg_scan_in
set_output_delay {*}$cfg_outside  -max $cfg_test      $cfg_scan_out
set_output_delay {*}$cfg_outside  -min 0.0            $cfg_scan_out

# The flow frees scan_en in the functional mode only to repair shift paths.
# It is held at 0 there, so its timing into the cfg_clk flops, from an input
# on clk, is no real crossing.
if {$mode eq "func" && $scan_free} {
    set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# ------------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ------------------------------------------------------------------------------

# Only the functional mode has asynchronous clocks; in the test modes both run
# from the tester at 40 ns and are timed as one.
if {$mode eq "func"} {

    # Request and acknowledge enter two-stage synchronizers. The bound keeps
    # each within one period of the faster clock, and hold has no meaning
    # between asynchronous clocks.
    set req_sync [get_pins -hierarchical {*u_req_sync.stage1*/D}]
    set ack_sync [get_pins -hierarchical {*u_ack_sync.stage1*/D}]
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to $req_sync
    set_false_path -hold -from [get_clocks cfg_clk] -to $req_sync
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
    set_false_path -hold -from [get_clocks clk] -to $ack_sync

    # Address, write data and read data are loaded only under the handshake
    # and have no reset, so they hold while the other side can take them, a
    # reset of either side included. They are taken two synchronizer cycles
    # after loading at the earliest, and the bound of one core period keeps
    # that margin.
    set cfg_hold  [get_cells -hierarchical {*u_cfg.hold_we* *u_cfg.hold_addr* *u_cfg.hold_wdata*}]
    set core_read [get_cells -hierarchical {*u_cfg.core_rdata*}]
    set_max_delay 8.0 -ignore_clock_latency -from $cfg_hold -to [get_clocks clk]
    set_false_path -hold -from $cfg_hold -to [get_clocks clk]
    set_max_delay 8.0 -ignore_clock_latency -from $core_read -to [get_clocks cfg_clk]
    set_false_path -hold -from $core_read -to [get_clocks cfg_clk]

    # Each reset pin reaches only the first stage of its own synchronizer in
    # this mode, which takes both the assertion and the release on the
    # domain's clock. The bound keeps the pin within one period of that clock.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
    set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
}
