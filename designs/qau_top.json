{
  "top": "qau_top",
  "files": [
    "rtl/qau_pkg.sv",
    "rtl/qau_bc_receiver.sv",
    "rtl/qau_boost.sv",
    "rtl/qau_clock_gate.sv",
    "rtl/qau_counters.sv",
    "rtl/qau_egress.sv",
    "rtl/qau_eligible.sv",
    "rtl/qau_forward.sv",
    "rtl/qau_gcfg.sv",
    "rtl/qau_ingress.sv",
    "rtl/qau_log2.sv",
    "rtl/qau_mantissa_table.sv",
    "rtl/qau_qos_store.sv",
    "rtl/qau_rate_table.sv",
    "rtl/qau_reset_sync.sv",
    "rtl/qau_reset_tree.sv",
    "rtl/qau_slice.sv",
    "rtl/qau_slice_core.sv",
    "rtl/qau_slot_crossing.sv",
    "rtl/qau_sram_1p_256x128.sv",
    "rtl/qau_sram_2p_128x64.sv",
    "rtl/qau_state_banks.sv",
    "rtl/qau_sync.sv",
    "rtl/qau_top.sv",
    "rtl/qau_top_two.sv",
    "rtl/qau_top_two_group.sv",
    "rtl/qau_update.sv",
    "rtl/qau_weight_lane.sv",
    "rtl/qau_weight_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "tmg_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tmg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qau_top_tb",
    "files": [
      "tb/qau_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=counters",
      "+test=resets",
      "+test=slot_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qau_model.py",
  "macros": [
    "qau_slice",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/qau_top_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
