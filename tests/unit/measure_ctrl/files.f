--timescale 1ns/1ps
rtl/mtr_pkg.sv
rtl/measure_ctrl.sv
tests/unit/measure_ctrl/measure_ctrl_tb.sv
