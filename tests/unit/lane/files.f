+define+FUNCTIONAL
-Wno-WIDTHTRUNC
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/mtr_pkg.sv
rtl/fft_twiddle_pkg.sv
rtl/saturate.sv
rtl/sram_2p_512x32.sv
rtl/sram_2p_256x32.sv
rtl/sram_1p_256x64.sv
rtl/coef_store.sv
rtl/pfb_filter.sv
rtl/fft_step.sv
rtl/fft_twiddle_multiply.sv
rtl/fft256.sv
rtl/bin_delay.sv
rtl/derotator.sv
rtl/accumulator.sv
rtl/lane.sv
tests/unit/lane/lane_tb.sv
