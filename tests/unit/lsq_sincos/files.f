rtl/lsq_sincos_pkg.sv
rtl/lsq_sincos.sv
tests/unit/lsq_sincos/lsq_sincos_tb.sv
