{
  "top": "rmu",
  "files": [
    "rtl/rmu_pkg.sv",
    "rtl/rmu_first_one.sv",
    "rtl/rmu_clock_gate.sv",
    "rtl/rmu_reset_sync.sv",
    "rtl/rmu_sync2.sv",
    "rtl/rmu_stage_reg.sv",
    "rtl/rmu_sram_256x128.sv",
    "rtl/rmu_sram_256x64.sv",
    "rtl/rmu_sram_128x64.sv",
    "rtl/rmu_secded_encode.sv",
    "rtl/rmu_secded_decode.sv",
    "rtl/rmu_async_fifo.sv",
    "rtl/rmu_front_end.sv",
    "rtl/rmu_issue.sv",
    "rtl/rmu_line_slots.sv",
    "rtl/rmu_dc_array.sv",
    "rtl/rmu_pass_pipe.sv",
    "rtl/rmu_elem_gen.sv",
    "rtl/rmu_xbar_fwd.sv",
    "rtl/rmu_tlb_bank.sv",
    "rtl/rmu_xbar_ret.sv",
    "rtl/rmu_miss_table.sv",
    "rtl/rmu_walk_cache.sv",
    "rtl/rmu_table_port.sv",
    "rtl/rmu_walker.sv",
    "rtl/rmu_events.sv",
    "rtl/rmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmu_tb",
    "files": [
      "tb/rmu_model.sv",
      "tb/rmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=misses",
      "+test=faults",
      "+test=errors",
      "+test=config",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=model_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rmu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/rmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
