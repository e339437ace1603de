{
  "top": "d2d_adapter",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_sp_128x64.v",
    "rtl/sram_2p_128x64.v",
    "rtl/crc32_terms.v",
    "rtl/tx_staging.v",
    "rtl/tx_credits.v",
    "rtl/tx_slots.v",
    "rtl/tx_packer.v",
    "rtl/replay_buffer.v",
    "rtl/tx_link.v",
    "rtl/rx_link.v",
    "rtl/rx_parser.v",
    "rtl/rx_arbiter.v",
    "rtl/credit_return.v",
    "rtl/rx_queues.v",
    "rtl/fc_calendar.v",
    "rtl/reg_counter.v",
    "rtl/reg_setting.v",
    "rtl/reg_file.v",
    "rtl/reg_port.v",
    "rtl/d2d_adapter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_top",
    "files": [
      "tb/bench_pkg.sv",
      "tb/tb_top.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=r1_hold",
      "+test=r2_regreset",
      "+test=r11_pause",
      "+test=resets",
      "+test=farreset",
      "+test=wrap",
      "+test=bytes",
      "+test=credits",
      "+test=slots",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
