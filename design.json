{
  "top": "dcs_top",
  "files": [
    "rtl/dcs_pkg.sv",
    "rtl/branch_store.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux2.sv",
    "rtl/clock_select.sv",
    "rtl/coproc_lane.sv",
    "rtl/coprocessor.sv",
    "rtl/dcs_top.sv",
    "rtl/decode_lookup.sv",
    "rtl/dispatch_channel.sv",
    "rtl/event_queue.sv",
    "rtl/host_access.sv",
    "rtl/host_port.sv",
    "rtl/reset_sync.sv",
    "rtl/result_intake.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/time_counter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_a_clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "pll_b_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcs_tb",
    "files": [
      "tb/dcs_model.sv",
      "tb/dcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=func_lo",
      "+test=window",
      "+test=rewrite",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=wrap",
      "+test=rate",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dcs_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_hi.sdc"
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