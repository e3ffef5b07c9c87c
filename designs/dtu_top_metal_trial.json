{
  "top": "dtu_top",
  "files": [
    "build/dtu_top_metal_trial/rtl/slice/pfb_coefficients_pkg.sv",
    "build/dtu_top_metal_trial/rtl/slice/sincos_table_pkg.sv",
    "build/dtu_top_metal_trial/rtl/common/clock_gate.sv",
    "build/dtu_top_metal_trial/rtl/common/reset_sync.sv",
    "build/dtu_top_metal_trial/rtl/common/sram_512x64.sv",
    "build/dtu_top_metal_trial/rtl/common/sync_2ff.sv",
    "build/dtu_top_metal_trial/rtl/slice/delay_buffer.sv",
    "build/dtu_top_metal_trial/rtl/slice/dtu_slice.sv",
    "build/dtu_top_metal_trial/rtl/slice/farrow_interpolator.sv",
    "build/dtu_top_metal_trial/rtl/slice/fft8.sv",
    "build/dtu_top_metal_trial/rtl/slice/frame_timer.sv",
    "build/dtu_top_metal_trial/rtl/slice/frame_writer.sv",
    "build/dtu_top_metal_trial/rtl/slice/phase_rotator.sv",
    "build/dtu_top_metal_trial/rtl/slice/polyphase_filter.sv",
    "build/dtu_top_metal_trial/rtl/slice/requantizer.sv",
    "build/dtu_top_metal_trial/rtl/slice/slice_control.sv",
    "build/dtu_top_metal_trial/rtl/top/booth_multiplier.sv",
    "build/dtu_top_metal_trial/rtl/top/dtu_top.sv",
    "build/dtu_top_metal_trial/rtl/top/handshake_crossing.sv",
    "build/dtu_top_metal_trial/rtl/top/model_broadcast.sv",
    "build/dtu_top_metal_trial/rtl/top/model_evaluator.sv",
    "build/dtu_top_metal_trial/rtl/top/model_table.sv",
    "build/dtu_top_metal_trial/rtl/top/output_merge.sv",
    "build/dtu_top_metal_trial/rtl/top/prefix_adder.sv",
    "build/dtu_top_metal_trial/rtl/top/register_file.sv",
    "build/dtu_top_metal_trial/rtl/top/reset_distribution.sv",
    "build/dtu_top_metal_trial/rtl/top/revision_ties.sv",
    "build/dtu_top_metal_trial/rtl/top/status_counters.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtu_tb",
    "files": [
      "build/dtu_top_metal_trial/tb/dtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dtu_top_metal_trial/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commit_phase",
      "+test=reset_phase",
      "+test=delay_jump",
      "+test=table_lock +reg_ns=50.7",
      "+test=resets",
      "+test=limits",
      "+test=registers",
      "+test=boundaries_rates",
      "+test=long_run",
      "+test=scan_exit",
      "+test=min_reset +reset_ns=200"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dtu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "dtu_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dtu_top/config.mk",
    "sdc": [
      "constraints/dtu_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
