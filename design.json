{
  "top": "rbt",
  "files": [
    "rtl/rbt_pkg.sv",
    "rtl/rbt.sv",
    "rtl/rbt_ats.sv",
    "rtl/rbt_ats_inv.sv",
    "rtl/rbt_ats_q.sv",
    "rtl/rbt_cache_bank.sv",
    "rtl/rbt_clock_gate.sv",
    "rtl/rbt_clock_gen.sv",
    "rtl/rbt_clock_mux.sv",
    "rtl/rbt_csr.sv",
    "rtl/rbt_csr_count.sv",
    "rtl/rbt_fmt.sv",
    "rtl/rbt_miss.sv",
    "rtl/rbt_region.sv",
    "rtl/rbt_reset_sync.sv",
    "rtl/rbt_rx.sv",
    "rtl/rbt_split.sv",
    "rtl/rbt_sram_256x128.sv",
    "rtl/rbt_sram_256x64.sv",
    "rtl/rbt_sram_64x256.sv",
    "rtl/rbt_stage.sv",
    "rtl/rbt_stage_free.sv",
    "rtl/rbt_xlate.sv",
    "rtl/rbt_xlate_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_h_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbt_tb",
    "files": [
      "tests/cases/rbt_cases_pkg.sv",
      "tb/rbt_ref_pkg.sv",
      "tb/rbt_rx_agent.sv",
      "tb/rbt_host_agent.sv",
      "tb/rbt_ats_agent.sv",
      "tb/rbt_axil_agent.sv",
      "tb/rbt_tb_monitor.sv",
      "tb/rbt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss",
      "+test=invalidate",
      "+test=faults",
      "+test=credits",
      "+test=csr",
      "+test=reset_core",
      "+test=reset_h",
      "+test=reset_q",
      "+test=reset_min",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rbt_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_pieces_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
