{
  "top": "ltm_tile",
  "files": [
    "rtl/ltm_pkg.sv",
    "rtl/ltm_clock_gate.sv",
    "rtl/ltm_sweep_gen.sv",
    "rtl/ltm_aligner.sv",
    "rtl/ltm_checker.sv",
    "rtl/ltm_eye_counter.sv",
    "rtl/ltm_rx_lane.sv",
    "rtl/ltm_dwell_seq.sv",
    "rtl/ltm_result_stream.sv",
    "rtl/ltm_settings.sv",
    "rtl/ltm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.888, "target_ns": 0.888}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "ltm_tb",
    "instance": "dut.u_tile_0",
    "files": [
      "rtl/ltm_sync.sv",
      "rtl/ltm_reset_sync.sv",
      "rtl/ltm_result_collect.sv",
      "rtl/ltm_gradient_ctrl.sv",
      "rtl/ltm_sram.sv",
      "rtl/ltm_map_bank.sv",
      "rtl/ltm_apb_cdc.sv",
      "rtl/ltm_apb_slave.sv",
      "rtl/ltm_csr.sv",
      "rtl/ltm_dwell_sched.sv",
      "rtl/ltm_top.sv",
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
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
