+define+FUNCTIONAL
rtl/eddy_clock_gate.sv
rtl/eddy_sram_ring.sv
rtl/eddy_sram_state.sv
rtl/eng_cfg.sv
rtl/eng_code.sv
rtl/eng_state.sv
rtl/eng_ring.sv
rtl/eng_respread.sv
rtl/eng_despread.sv
rtl/eng_combine.sv
rtl/eng_chest.sv
rtl/eng_weight.sv
rtl/eng_seq.sv
rtl/eddy_engine.sv
tb/engine_gate_checks.sv
tb/engine_tb.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/sg13g2_slgcp_1.sv
