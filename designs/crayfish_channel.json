{
  "top": "crayfish_channel",
  "files": [
    "rtl/crayfish_pkg.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/late_select.sv",
    "rtl/sync_2ff.sv",
    "rtl/ingress.sv",
    "rtl/staging.sv",
    "rtl/tx_stream.sv",
    "rtl/rx_lanes.sv",
    "rtl/landing.sv",
    "rtl/publisher.sv",
    "rtl/crayfish_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crayfish_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/link_restart.sv",
      "rtl/flit_queue.sv",
      "rtl/tx_arbiter.sv",
      "rtl/select_copy.sv",
      "rtl/tx_beat.sv",
      "rtl/rx_beat.sv",
      "rtl/config_regs.sv",
      "rtl/crayfish_sb.sv",
      "tb/phy_pkg.sv",
      "tb/d2d_phy_model.sv",
      "tb/crayfish_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/reference.vec"
    ],
    "seconds": 40,
    "instance": "dut.u_channel_0",
    "plusargs": [
      "+test=workload",
      "+test=top_rate",
      "+test=token_atomic",
      "+test=config",
      "+test=reset_local",
      "+test=reset_far",
      "+test=ring_errors",
      "+test=far_slots",
      "+test=backpressure",
      "+test=disable",
      "+test=scan",
      "+test=reference"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/crayfish_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/partition.mk",
    "sdc": [
      "flow/crayfish_channel.sdc"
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
