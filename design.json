{
  "top": "paarl_se",
  "files": [
    "rtl/axil_regfile.sv",
    "rtl/baseline_bank.sv",
    "rtl/clock_gate.sv",
    "rtl/command_receiver.sv",
    "rtl/cordic_vector.sv",
    "rtl/delay_line.sv",
    "rtl/egress.sv",
    "rtl/gauge.sv",
    "rtl/hub.sv",
    "rtl/ingress.sv",
    "rtl/lag_normalize.sv",
    "rtl/lag_product.sv",
    "rtl/lane.sv",
    "rtl/lane_dsp.sv",
    "rtl/lane_settings.sv",
    "rtl/mixer.sv",
    "rtl/paarl_se.sv",
    "rtl/phase_align.sv",
    "rtl/reset_sync.sv",
    "rtl/settings_sender.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_512x32.sv",
    "rtl/status_register.sv",
    "rtl/strain_fifo.sv",
    "rtl/sync_2ff.sv",
    "rtl/unwrap_tracker.sv",
    "rtl/window_request.sv",
    "rtl/window_return.sv",
    "rtl/window_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "cfg_clk",
      "period_ns": 19.23,
      "target_ns": 19.23
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "paarl_se_tb",
    "files": [
      "tb/paarl_se_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=sram_stall",
      "+test=regions",
      "+test=window +seed=2",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min",
      "+test=tracker +seed=3",
      "+test=gauge",
      "+test=commit",
      "+test=scan +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/paarl_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_region_interval_cycles",
    "claimed": 1536
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
