{
  "top": "fei",
  "files": [
    "rtl/fei_pkg.sv",
    "rtl/fei_clock_gate.sv",
    "rtl/fei_sync.sv",
    "rtl/fei_reset_sync.sv",
    "rtl/fei_sram_2p.sv",
    "rtl/fei_sram_1p.sv",
    "rtl/fei_crc.sv",
    "rtl/fei_rule.sv",
    "rtl/fei_mask.sv",
    "rtl/fei_lane.sv",
    "rtl/fei_predict.sv",
    "rtl/fei_log.sv",
    "rtl/fei_replay.sv",
    "rtl/fei_track.sv",
    "rtl/fei_regs.sv",
    "rtl/fei_bridge_link.sv",
    "rtl/fei_ahb.sv",
    "rtl/fei.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fei_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/fei_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=rules",
      "+test=retry",
      "+test=protocol",
      "+test=resets",
      "+test=log",
      "+test=ahb",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fei_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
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
