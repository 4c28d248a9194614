{
  "top": "vcn_tile",
  "files": [
    "rtl/vcn_pkg.sv",
    "rtl/vcn_clock_gate.sv",
    "rtl/vcn_benes_stage.sv",
    "rtl/vcn_stage_bank.sv",
    "rtl/vcn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": null,
  "bench": {
    "top": "vcn_tb",
    "files": [
      "rtl/vcn_sync_reset.sv",
      "rtl/vcn_counter.sv",
      "rtl/vcn_settings.sv",
      "rtl/vcn_arbiter.sv",
      "rtl/vcn_grant.sv",
      "rtl/vcn_tag_fifo.sv",
      "rtl/vcn_return_ctrl.sv",
      "rtl/vcn_axi_slave.sv",
      "rtl/vcn_ctrl.sv",
      "rtl/vcn.sv",
      "tb/vcn_tb_pkg.sv",
      "tb/vcn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=smoke",
      "+test=mixed",
      "+test=power_virus",
      "+test=resets",
      "+test=reset_cross_issue",
      "+test=reset_cross_axi",
      "+test=axi",
      "+test=lanes",
      "+test=backpressure",
      "+test=stress20"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/network.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/vcn_tile.sdc"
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
