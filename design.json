{
  "top": "pse",
  "files": [
    "rtl/pse_clock_gate.sv",
    "rtl/pse_sync.sv",
    "rtl/pse_reset_sync.sv",
    "rtl/pse_sram_256x128.sv",
    "rtl/pse_sram_256x64.sv",
    "rtl/pse_sram_2048x39.sv",
    "rtl/pse_secded_enc72.sv",
    "rtl/pse_secded_dec72.sv",
    "rtl/pse_secded_enc39.sv",
    "rtl/pse_secded_dec39.sv",
    "rtl/pse_cdc_handshake.sv",
    "rtl/pse_bank.sv",
    "rtl/pse_peer_rx.sv",
    "rtl/pse_peer_tx.sv",
    "rtl/pse_intake.sv",
    "rtl/pse_map.sv",
    "rtl/pse_tags.sv",
    "rtl/pse_member.sv",
    "rtl/pse_regs.sv",
    "rtl/pse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pse_tb",
    "files": [
      "model/pse_ref.sv",
      "tb/pse_tb_if.sv",
      "tb/pse_tb_env.sv",
      "tb/models/fakeram7_2048x39.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=forward",
      "+test=joins",
      "+test=rebuild",
      "+test=ecc",
      "+test=credits",
      "+test=errors",
      "+test=registers",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pse_ref.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pse_func.sdc", "constraints/pse_shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
