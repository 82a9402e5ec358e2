{
  "top": "prx",
  "files": [
    "build/prx_eco3/src/rtl/prx_pkg.sv",
    "build/prx_eco3/src/rtl/prx_lane_pkg.sv",
    "build/prx_eco3/src/rtl/prx.sv",
    "build/prx_eco3/src/rtl/prx_apb_regs.sv",
    "build/prx_eco3/src/rtl/prx_bist_march.sv",
    "build/prx_eco3/src/rtl/prx_clock_gate.sv",
    "build/prx_eco3/src/rtl/prx_cmd_core.sv",
    "build/prx_eco3/src/rtl/prx_lane.sv",
    "build/prx_eco3/src/rtl/prx_lane_counters.sv",
    "build/prx_eco3/src/rtl/prx_lane_ex.sv",
    "build/prx_eco3/src/rtl/prx_lane_in.sv",
    "build/prx_eco3/src/rtl/prx_lane_mem.sv",
    "build/prx_eco3/src/rtl/prx_lane_pre.sv",
    "build/prx_eco3/src/rtl/prx_lane_queue.sv",
    "build/prx_eco3/src/rtl/prx_lane_rd.sv",
    "build/prx_eco3/src/rtl/prx_lane_table.sv",
    "build/prx_eco3/src/rtl/prx_lane_tag.sv",
    "build/prx_eco3/src/rtl/prx_lane_wb.sv",
    "build/prx_eco3/src/rtl/prx_reset_sync.sv",
    "build/prx_eco3/src/rtl/prx_shared.sv",
    "build/prx_eco3/src/rtl/prx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "apb_pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "prx_tb",
    "files": [
      "tb/prx_model.sv",
      "build/prx_eco3/src/tb/prx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=partial",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=commands",
      "+test=resets",
      "+test=bist +sram_fault=gen_lane[5].u_lane.u_mem.u_bank_b",
      "+test=overflow",
      "+test=wake",
      "+test=directed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/prx_model.sv",
  "macros": [
    "fakeram_256x128"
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
