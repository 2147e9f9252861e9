--timescale 1ns/1ps
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_sync_both.sv
rtl/clock_gate.sv
tb/models/sg13g2_slgcp_1.sv
rtl/ahb_slave.sv
rtl/reg_bank.sv
tests/unit/ahb_slave/memory_responder.sv
tests/unit/ahb_slave/ahb_slave_tb.sv
