{
  "top": "dtu_slice",
  "files": [
    "rtl/slice/pfb_coefficients_pkg.sv",
    "rtl/slice/sincos_table_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/delay_buffer.sv",
    "rtl/slice/dtu_slice.sv",
    "rtl/slice/farrow_interpolator.sv",
    "rtl/slice/fft8.sv",
    "rtl/slice/frame_timer.sv",
    "rtl/slice/frame_writer.sv",
    "rtl/slice/phase_rotator.sv",
    "rtl/slice/polyphase_filter.sv",
    "rtl/slice/requantizer.sv",
    "rtl/slice/slice_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dtu_tb",
    "files": [
      "rtl/top/booth_multiplier.sv",
      "rtl/top/dtu_top.sv",
      "rtl/top/handshake_crossing.sv",
      "rtl/top/model_broadcast.sv",
      "rtl/top/model_evaluator.sv",
      "rtl/top/model_table.sv",
      "rtl/top/output_merge.sv",
      "rtl/top/prefix_adder.sv",
      "rtl/top/register_file.sv",
      "rtl/top/reset_distribution.sv",
      "rtl/top/revision_ties.sv",
      "rtl/top/status_counters.sv",
      "tb/models/sg13g2_tiehi.v",
      "tb/models/sg13g2_tielo.v",
      "tb/dtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dtu_slice/config.mk",
    "sdc": [
      "constraints/dtu_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
