+define+FUNCTIONAL
rtl/eddy_clock_gate.sv
rtl/eddy_sync.sv
rtl/eddy_sram_bank.sv
rtl/top_bank.sv
rtl/top_xbar.sv
rtl/top_smp.sv
rtl/top_resid.sv
rtl/top_cov.sv
rtl/top_solve.sv
rtl/top_cfg.sv
tb/top_unit_tb.sv
tb/top_gate_checks.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
