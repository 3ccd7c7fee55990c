{
  "top": "braintree_cqm",
  "files": [
    "rtl/cqm_clock_gate.sv",
    "rtl/cqm_clock_mux.sv",
    "rtl/cqm_bist_march.sv",
    "rtl/cqm_sram_ctx.sv",
    "rtl/cqm_sram_state.sv",
    "rtl/cqm_ev_buffer.sv",
    "rtl/cqm_slice_db_buffer.sv",
    "build/patched/rtl/cqm_ring_pipe.sv",
    "rtl/cqm_entry_fmt.sv",
    "rtl/cqm_out_queue.sv",
    "rtl/cqm_irq_queue.sv",
    "build/patched/rtl/cqm_mod_sweep.sv",
    "rtl/cqm_slice_cfg.sv",
    "rtl/cqm_slice_bist.sv",
    "build/patched/rtl/cqm_slice.sv",
    "rtl/cqm_sync.sv",
    "rtl/cqm_reset_sync.sv",
    "rtl/cqm_test_ctrl.sv",
    "rtl/cqm_sram_map.sv",
    "rtl/cqm_sram_vec.sv",
    "rtl/cqm_top_bist.sv",
    "rtl/cqm_ingress.sv",
    "rtl/cqm_steer.sv",
    "rtl/cqm_db_dist.sv",
    "rtl/cqm_xbar.sv",
    "rtl/cqm_irq_merge.sv",
    "rtl/cqm_fence.sv",
    "rtl/cqm_apb_bridge.sv",
    "rtl/cqm_regs.sv",
    "rtl/braintree_cqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_a",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_b",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "braintree_cqm_tb",
    "files": [
      "model/cqm_ref_model.sv",
      "tb/cqm_scoreboard.sv",
      "tb/cqm_apb_if.sv",
      "tb/cqm_registers.sv",
      "tb/braintree_cqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_ring",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=held_ports",
      "+test=doorbell",
      "+test=timers",
      "+test=ring_init",
      "+test=full_ring",
      "+test=bist",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cqm_ref_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "cqm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/synth.mk",
    "sdc": [
      "constraints/braintree_cqm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dual_slice_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
