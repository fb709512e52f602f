{
  "top": "larkspur_ren",
  "files": [
    "rtl/ren_pkg.sv",
    "rtl/ren_clock_gate.sv",
    "rtl/ren_sram_1r1w_64x64.sv",
    "rtl/ren_sram_1r1w_128x64.sv",
    "rtl/ren_sram_1rw_64x256.sv",
    "rtl/ren_map_read.sv",
    "rtl/ren_dependency.sv",
    "rtl/ren_map.sv",
    "rtl/ren_free_list.sv",
    "rtl/ren_checkpoint.sv",
    "rtl/ren_history.sv",
    "rtl/ren_control.sv",
    "rtl/larkspur_ren.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "larkspur_ren_tb",
    "files": [
      "tb/ren_model_pkg.sv",
      "tb/larkspur_ren_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dependency",
      "+test=branch_redirect",
      "+test=checkpoints",
      "+test=dispatch_stall",
      "+test=free_list",
      "+test=reset_traffic",
      "+test=reset_crossing",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ren_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/larkspur_ren/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_renamed_ops_per_cycle",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}