{
  "top": "dlf_top",
  "files": [
    "rtl/dlf_sync.sv",
    "rtl/dlf_reset_sync.sv",
    "rtl/dlf_clock_gate.sv",
    "rtl/dlf_sram_512x32.sv",
    "rtl/dlf_ingest_lane.sv",
    "rtl/dlf_bank_write.sv",
    "rtl/dlf_forecast.sv",
    "rtl/dlf_bank_read.sv",
    "rtl/dlf_leaf.sv",
    "rtl/dlf_merge_node.sv",
    "rtl/dlf_merge_ctrl.sv",
    "rtl/dlf_dup_filter.sv",
    "rtl/dlf_packetizer.sv",
    "rtl/dlf_axil_regs.sv",
    "rtl/dlf_timebase.sv",
    "rtl/dlf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "tb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dlf_tb",
    "files": [
      "tb/dlf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=repeats",
      "+test=limits",
      "+test=stream",
      "+test=registers",
      "+test=resets_core",
      "+test=resets_clocks",
      "+test=random_1",
      "+test=random_2",
      "+test=register_reset",
      "+test=merge_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dlf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
