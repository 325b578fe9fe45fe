# ==============================================================================
# eddy_engine.sdc
# Engine constraints for the func, capture and shift modes
# ==============================================================================

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

switch -- $mode {
    func    { set period 8.138 }
    capture { set period 40.0 }
    shift   { set period 40.0 }
    default { error "eddy_engine.sdc: unknown mode $mode" }
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------------------
# Slew limits
# ------------------------------------------------------------------------------

set_max_transition 0.5 [current_design]                   ;# past 0.5 ns the router's and sign-off's slack part
set_max_transition -data_path  0.5  [get_clocks clk]      ;# the same bound on every clocked data path
set_max_transition -clock_path 0.25 [get_clocks clk]      ;# sharp edges keep the insertion split and skew at every corner

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# The layout flow sets SDC_SCAN_FREE to 1 in the functional mode, so that
# repair also sees the shift paths that the scan enable opens.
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

# Timing views of the placed engine are written with SDC_NO_DRIVERS set, so
# that the top's own drivers are not counted twice.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs  [get_ports {rst_n eng_id* ctl_strobe ctl_block* ctl_pass_* ctl_period* ctl_desp_valid
                              ctl_resp_valid ctl_slot* rinv_* bank_rsp_* reg_valid reg_write
                              reg_addr* reg_wdata*}]
set join_inputs  [get_ports {regen_ready sym_ready}]
set data_outputs [get_ports {ctl_done bank_req_* regen_valid regen_data* reg_ack reg_rdata* sym_valid
                              sym_data*}]
set test_inputs  [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

# Crossbar edge, func: 2.0 ns each way from the top's registers at the port.
# The two ready inputs come back through the top's joins of all four engines'
# valid outputs, which take 4.0 ns of the cycle.
# Test ports, and every port in the test modes: 25% of the period
set test_budget [expr {0.25 * $period}]
if {$mode eq "func"} {
    set data_budget 2.0
    set join_budget 4.0
} else {
    set data_budget $test_budget
    set join_budget $test_budget
}

set_input_delay  {*}$outside -max $data_budget $data_inputs
set_input_delay  {*}$outside -min 0.0          $data_inputs
set_input_delay  {*}$outside -max $join_budget $join_inputs
set_input_delay  {*}$outside -min 0.0          $join_inputs
set_output_delay {*}$outside -max $data_budget $data_outputs
set_output_delay {*}$outside -min 0.0          $data_outputs

set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0.0          $test_outputs
