{
  "top": "nde_top",
  "files": [
    "rtl/ihp/nde_sync2.sv",
    "rtl/ihp/nde_rst_sync.sv",
    "rtl/ihp/nde_clkgate.sv",
    "rtl/ihp/nde_bank_mem.sv",
    "rtl/ihp/nde_err_mem.sv",
    "rtl/nde_mult.sv",
    "rtl/nde_regs.sv",
    "rtl/nde_interp.sv",
    "rtl/nde_raster.sv",
    "rtl/nde_bank.sv",
    "rtl/nde_linebuf.sv",
    "rtl/nde_share.sv",
    "rtl/nde_comp.sv",
    "rtl/nde_lane.sv",
    "rtl/nde_gather.sv",
    "rtl/nde_errrow.sv",
    "rtl/nde_headout.sv",
    "rtl/nde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "head_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "head_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nde_tb",
    "files": [
      "model/nde_model.sv",
      "tb/nde_scoreboard.sv",
      "tb/nde_bench.sv",
      "tb/nde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency,strobe_steps,flag_meets_strobe,flush_start_flag +head_ns=2.5",
      "+test=encoder,reset_first_access,flush_head_held +head_ns=4",
      "+test=regs,drain_one,drain_pulse,flush_drain_reset,reset_register",
      "+test=flags,dead_spread,dead_banks,flush_start",
      "+test=reset_core,reset_restart,reset_full,drain_reset,reset_peak",
      "+test=reset_head,reset_drop,drain_cancel,flush_head_reset",
      "+test=dead_edges,dead_rows,flush_release_write,reset_ack",
      "+test=clamp,flush_clock_stop,flush_cancel,flush_start_again,read_pointer +head_ns=8",
      "+test=late_end,raster_end,drain_next +head_ns=8",
      "+test=overrun,drop_strobe,flag_abandon",
      "+test=head_stall,drain_start,flush_second_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/nde_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nde/setup.tcl",
    "sdc": [
      "constraints/nde_func.sdc",
      "constraints/nde_crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
