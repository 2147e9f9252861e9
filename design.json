{
  "top": "bandaisan_mtr",
  "files": [
    "rtl/mtr_pkg.sv",
    "rtl/fft_twiddle_pkg.sv",
    "rtl/lsq_sincos_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_both.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/saturate.sv",
    "rtl/lane_input.sv",
    "rtl/frame_sync.sv",
    "rtl/coef_store.sv",
    "rtl/pfb_filter.sv",
    "rtl/fft_twiddle_multiply.sv",
    "rtl/fft_step.sv",
    "rtl/fft256.sv",
    "rtl/bin_delay.sv",
    "rtl/derotator.sv",
    "rtl/accumulator.sv",
    "rtl/lane.sv",
    "rtl/cordic_vector.sv",
    "rtl/lsq_sincos.sv",
    "rtl/drift_tracker.sv",
    "rtl/complex_multiply.sv",
    "rtl/vector_normalize.sv",
    "rtl/cross_product.sv",
    "rtl/ratio_divider.sv",
    "rtl/result_fifo.sv",
    "rtl/correction_port.sv",
    "rtl/readout.sv",
    "rtl/measure_ctrl.sv",
    "rtl/reg_bank.sv",
    "rtl/ahb_slave.sv",
    "rtl/bandaisan_mtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bandaisan_mtr_tb",
    "files": [
      "tb/mtr_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/ahb_checker.sv",
      "tb/sample_driver.sv",
      "tb/result_monitor.sv",
      "tb/bandaisan_mtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swapped_ref",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=faults",
      "+test=backpressure",
      "+test=saturation",
      "+test=tracking"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mtr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bandaisan_mtr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Least Squares Approximation-Based ROM-Free Direct Digital Frequency Synthesizer (Wen, Hsu, Ko and Wu)"
    ]
  }
}