{
  "top": "ipr",
  "files": [
    "rtl/ipr_pkg.sv",
    "rtl/ipr_async_fifo.sv",
    "rtl/ipr_clock_gate.sv",
    "rtl/ipr_fifo.sv",
    "rtl/ipr_line_swap.sv",
    "rtl/ipr_nbr_mem.sv",
    "rtl/ipr_pred_lane.sv",
    "rtl/ipr_predict.sv",
    "rtl/ipr_recon.sv",
    "rtl/ipr_recon_out.sv",
    "rtl/ipr_recon_res.sv",
    "rtl/ipr_recon_wb.sv",
    "rtl/ipr_ref_build.sv",
    "rtl/ipr_ref_csa.sv",
    "rtl/ipr_ref_filter.sv",
    "rtl/ipr_ref_subst.sv",
    "rtl/ipr_reset_sync.sv",
    "rtl/ipr_sched.sv",
    "rtl/ipr_sram.sv",
    "rtl/ipr_swap_core.sv",
    "rtl/ipr_swap_fab.sv",
    "rtl/ipr_sync.sv",
    "rtl/ipr_window.sv",
    "rtl/ipr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "fab_clk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipr_tb",
    "files": [
      "model/ipr_model_pkg.sv",
      "tb/fakeram_256x64.sv",
      "tb/asap7_cells.sv",
      "tb/ipr_tb_pkg.sv",
      "tb/ipr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak4x4",
      "+test=loop",
      "+test=sweep",
      "+test=edge",
      "+test=stall",
      "+test=order",
      "+test=narrow",
      "+test=packets",
      "+test=reset +reset=core",
      "+test=reset +reset=fab",
      "+test=reset +reset=both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipr_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ipr_func.sdc",
      "constraints/ipr_func_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
