rtl/sram_1p_512x64.sv
rtl/correction_port.sv
rtl/complex_multiply.sv
rtl/vector_normalize.sv
rtl/cross_product.sv
rtl/ratio_divider.sv
rtl/result_fifo.sv
rtl/readout.sv
tests/unit/readout/correction_macro_model.sv
tests/unit/readout/readout_tb.sv
