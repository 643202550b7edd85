{
  "top": "qau_slice",
  "files": [
    "rtl/qau_pkg.sv",
    "rtl/qau_bc_receiver.sv",
    "rtl/qau_boost.sv",
    "rtl/qau_clock_gate.sv",
    "rtl/qau_egress.sv",
    "rtl/qau_eligible.sv",
    "rtl/qau_forward.sv",
    "rtl/qau_ingress.sv",
    "rtl/qau_log2.sv",
    "rtl/qau_mantissa_table.sv",
    "rtl/qau_qos_store.sv",
    "rtl/qau_rate_table.sv",
    "rtl/qau_slice.sv",
    "rtl/qau_slice_core.sv",
    "rtl/qau_sram_1p_256x128.sv",
    "rtl/qau_sram_2p_128x64.sv",
    "rtl/qau_state_banks.sv",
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
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "qau_slice_tb",
    "files": [
      "tb/qau_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=fields",
      "+test=resets",
      "+test=slots",
      "+test=bank_hot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qau_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/qau_slice_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
