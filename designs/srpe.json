{
  "top": "srpe",
  "files": [
    "rtl/srpe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_sync.sv",
    "rtl/mem_desc.sv",
    "rtl/mem_way.sv",
    "rtl/walk_table.sv",
    "rtl/miss_buffer.sv",
    "rtl/page_walker.sv",
    "rtl/slice_io.sv",
    "rtl/slice_lookup.sv",
    "rtl/slice_mgmt.sv",
    "rtl/srpe_slice.sv",
    "rtl/tp_port.sv",
    "rtl/req_xbar.sv",
    "rtl/res_xbar.sv",
    "rtl/walk_port.sv",
    "rtl/srp_cmd.sv",
    "rtl/srp_rsp.sv",
    "rtl/apb_regs.sv",
    "rtl/mgmt.sv",
    "rtl/srpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srpe_tb",
    "files": [
      "tb/srpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_merge",
      "+test=invalidate_load +then=random_keys_sweep",
      "+test=descriptor_rewrite",
      "+test=bounds +then=random_keys_miss",
      "+test=lane_stall +then=receive_buffer",
      "+test=reset_core +then=reset_apb",
      "+test=reset_joint",
      "+test=registers +then=srp",
      "+test=generation_wrap",
      "+test=random_keys",
      "+test=slice_share +then=counter_replay"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srpe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "srpe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srpe/config.mk",
    "sdc": [
      "flow/constraints/srpe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}