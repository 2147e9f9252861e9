+define+FUNCTIONAL
-Wno-WIDTHTRUNC
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/mtr_pkg.sv
rtl/saturate.sv
rtl/sram_2p_512x32.sv
rtl/bin_delay.sv
rtl/derotator.sv
rtl/accumulator.sv
tests/unit/accumulator/accumulator_tb.sv
