{
  "top": "ltm_top",
  "files": [
    "rtl/ltm_pkg.sv",
    "rtl/ltm_sync.sv",
    "rtl/ltm_clock_gate.sv",
    "rtl/ltm_sweep_gen.sv",
    "rtl/ltm_aligner.sv",
    "rtl/ltm_checker.sv",
    "rtl/ltm_eye_counter.sv",
    "rtl/ltm_rx_lane.sv",
    "rtl/ltm_dwell_seq.sv",
    "rtl/ltm_result_stream.sv",
    "rtl/ltm_settings.sv",
    "rtl/ltm_tile.sv",
    "rtl/ltm_reset_sync.sv",
    "rtl/ltm_result_collect.sv",
    "rtl/ltm_gradient_ctrl.sv",
    "rtl/ltm_sram.sv",
    "rtl/ltm_map_bank.sv",
    "rtl/ltm_apb_cdc.sv",
    "rtl/ltm_apb_slave.sv",
    "rtl/ltm_csr.sv",
    "rtl/ltm_dwell_sched.sv",
    "rtl/ltm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "clk_apb", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ltm_tb",
    "files": [
      "tb/ltm_tb_pkg.sv",
      "tb/ltm_tb_if.sv",
      "tb/ltm_tb_env.sv",
      "tb/ltm_tb_front_end.sv",
      "tb/ltm_tb_scoreboard.sv",
      "tb/ltm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 34,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=train",
      "+test=train_limits",
      "+test=walk",
      "+test=saturate",
      "+test=errors",
      "+test=registers",
      "+test=collide",
      "+test=core_reset",
      "+test=apb_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ltm_tb_pkg.sv",
  "macros": ["fakeram_256x64", "ltm_tile"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
