rtl/mtr_pkg.sv
rtl/fft_twiddle_pkg.sv
rtl/sram_2p_256x32.sv
rtl/fft_step.sv
rtl/fft_twiddle_multiply.sv
rtl/fft256.sv
tests/unit/fft256/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
tests/unit/fft256/fft256_tb.sv
