{
  "top": "towanda_lmc",
  "files": [
    "rtl/lmc_sync.v",
    "rtl/lmc_reset_sync.v",
    "rtl/lmc_clock_gate.v",
    "rtl/lmc_sram_256x128.v",
    "rtl/lmc_sram_256x64.v",
    "rtl/lmc_ingest.v",
    "rtl/lmc_level_plane.v",
    "rtl/lmc_rev_lane.v",
    "rtl/lmc_rev_pass.v",
    "rtl/lmc_fwd_lane.v",
    "rtl/lmc_fwd_sign_step.v",
    "rtl/lmc_fwd_merge.v",
    "rtl/lmc_fwd_pass.v",
    "rtl/lmc_line_buffer.v",
    "rtl/lmc_packer.v",
    "rtl/lmc_out_buffer.v",
    "rtl/lmc_regs_core.v",
    "rtl/lmc_regs.v",
    "rtl/lmc_tap.v",
    "rtl/lmc_mbist.v",
    "rtl/towanda_lmc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "towanda_lmc_tb",
    "files": [
      "tb/lmc_fault_pkg.sv",
      "tb/towanda_lmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed,rect_context",
      "+test=stalls +seed=3",
      "+test=biglevels",
      "+test=eobfull,skip_tail,skip_tail_pause,held_row",
      "+test=thirds,short_areas",
      "+test=core_reset",
      "+test=reg_reset,reg_port_reset",
      "+test=tap",
      "+test=bist,bist_traffic",
      "+test=bist_fault",
      "+test=regs,header_bsize"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lmc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_positions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
