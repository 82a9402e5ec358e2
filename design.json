{
  "top": "prx",
  "files": [
    "rtl/prx_pkg.sv",
    "rtl/prx_lane_pkg.sv",
    "rtl/prx.sv",
    "rtl/prx_apb_regs.sv",
    "rtl/prx_bist_march.sv",
    "rtl/prx_clock_gate.sv",
    "rtl/prx_cmd_core.sv",
    "rtl/prx_lane.sv",
    "rtl/prx_lane_counters.sv",
    "rtl/prx_lane_ex.sv",
    "rtl/prx_lane_in.sv",
    "rtl/prx_lane_mem.sv",
    "rtl/prx_lane_pre.sv",
    "rtl/prx_lane_queue.sv",
    "rtl/prx_lane_rd.sv",
    "rtl/prx_lane_table.sv",
    "rtl/prx_lane_tag.sv",
    "rtl/prx_lane_wb.sv",
    "rtl/prx_reset_sync.sv",
    "rtl/prx_shared.sv",
    "rtl/prx_sync.sv"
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
      "tb/prx_tb.sv"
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
