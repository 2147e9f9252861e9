rtl/mtr_pkg.sv
rtl/lsq_sincos_pkg.sv
rtl/sram_1p_256x48.sv
rtl/lsq_sincos.sv
rtl/cordic_vector.sv
rtl/drift_tracker.sv
tests/unit/drift_tracker/RM_IHPSG13_1P_256x48_c2_bm_bist.sv
tests/unit/drift_tracker/drift_tracker_tb.sv
