{
  "top": "suriname_tm",
  "files": [
    "rtl/tm_ecc_encode.sv",
    "rtl/tm_ecc_decode.sv",
    "rtl/tm_sram_data.sv",
    "rtl/tm_sram_link.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_sync.sv",
    "rtl/tm_reset_sync.sv",
    "rtl/tm_reset_copy.sv",
    "rtl/tm_calendar.sv",
    "rtl/tm_ingress.sv",
    "rtl/tm_egress.sv",
    "rtl/tm_bank.sv",
    "rtl/tm_free_map.sv",
    "rtl/tm_descriptors.sv",
    "rtl/tm_enqueue.sv",
    "rtl/tm_dequeue.sv",
    "rtl/tm_credits.sv",
    "rtl/tm_regs.sv",
    "rtl/tm_ahb_slave.sv",
    "rtl/tm_ahb_bridge.sv",
    "rtl/suriname_tm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_suriname_tm",
    "files": [
      "tb/tb_suriname_tm.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=quotas",
      "+test=calendar",
      "+test=ecc",
      "+test=ahb",
      "+test=bad_ids",
      "+test=collisions",
      "+test=quota_hog",
      "+test=quota_held",
      "+test=quota_move"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/traffic_manager.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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
