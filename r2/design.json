{
  "top": "d2d_adapter",
  "files": [
    "r2/rtl/sync_2ff.v",
    "r2/rtl/clock_gate.v",
    "r2/rtl/sram_sp_128x64.v",
    "r2/rtl/sram_2p_128x64.v",
    "r2/rtl/crc32_terms.v",
    "r2/rtl/tx_staging.v",
    "r2/rtl/tx_credits.v",
    "r2/rtl/tx_slots.v",
    "r2/rtl/tx_packer.v",
    "r2/rtl/replay_buffer.v",
    "r2/rtl/tx_link.v",
    "r2/rtl/rx_link.v",
    "r2/rtl/rx_parser.v",
    "r2/rtl/rx_arbiter.v",
    "r2/rtl/credit_return.v",
    "r2/rtl/rx_queues.v",
    "r2/rtl/fc_calendar.v",
    "r2/rtl/reg_counter.v",
    "r2/rtl/reg_setting.v",
    "r2/rtl/reg_file.v",
    "r2/rtl/reg_port.v",
    "r2/rtl/d2d_adapter.v"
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
      "r2/tb/bench_pkg.sv",
      "r2/tb/tb_top.sv"
    ],
    "inc": [
      "r2/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors +then=timer_zero",
      "+test=r1_hold +then=overlap_xon",
      "+test=r2_regreset",
      "+test=r11_pause +then=reuse",
      "+test=resets",
      "+test=farreset +then=restart_xon",
      "+test=wrap +then=replay_ack",
      "+test=restarts +then=bytes +far=1.2",
      "+test=credits",
      "+test=slots +then=e5_reuse",
      "+test=registers +then=sessions"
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
      "r2/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}