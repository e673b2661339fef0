{
  "top": "dlf_top",
  "files": [
    "build/eco/source/rtl/dlf_sync.sv",
    "build/eco/source/rtl/dlf_reset_sync.sv",
    "build/eco/source/rtl/dlf_clock_gate.sv",
    "build/eco/source/rtl/dlf_sram_512x32.sv",
    "build/eco/source/rtl/dlf_ingest_lane.sv",
    "build/eco/source/rtl/dlf_bank_write.sv",
    "build/eco/source/rtl/dlf_bank_read.sv",
    "build/eco/source/rtl/dlf_leaf.sv",
    "build/eco/source/rtl/dlf_merge_node.sv",
    "build/eco/source/rtl/dlf_merge_ctrl.sv",
    "build/eco/source/rtl/dlf_dup_filter.sv",
    "build/eco/source/rtl/dlf_packetizer.sv",
    "build/eco/source/rtl/dlf_axil_regs.sv",
    "build/eco/source/rtl/dlf_timebase.sv",
    "build/eco/source/rtl/dlf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
      "build/eco/source/tb/dlf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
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
      "+test=random_2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/dlf_model.py",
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
