{
  "top": "perentie_psa",
  "files": [
    "rtl/psa_pkg.sv",
    "rtl/ahb_bus_side.sv",
    "rtl/ahb_slave.sv",
    "rtl/async_fifo.sv",
    "rtl/cfg_completion_build.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_invert.sv",
    "rtl/completion_path.sv",
    "rtl/config_shadow.sv",
    "rtl/core_regs.sv",
    "rtl/cpl_aligner.sv",
    "rtl/device_path.sv",
    "rtl/device_request_queue.sv",
    "rtl/host_rx_decode.sv",
    "rtl/host_tx_mux.sv",
    "rtl/link_align.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/reassembly.sv",
    "rtl/reassembly_bank.sv",
    "rtl/reassembly_release.sv",
    "rtl/request_path.sv",
    "rtl/request_timers.sv",
    "rtl/reset_sync.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/shadow_ram.sv",
    "rtl/splitter.sv",
    "rtl/staging_ram.sv",
    "rtl/sync_cell.sv",
    "rtl/tag_alloc.sv",
    "rtl/tag_state_ram.sv",
    "rtl/tag_tracker.sv",
    "rtl/perentie_psa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_link",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fclk[0]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fclk[1]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fclk[2]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fclk[3]",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "perentie_psa_tb",
    "files": [
      "model/psa_ref_pkg.sv",
      "tb/psa_tb_pkg.sv",
      "tb/psa_ahb_master.sv",
      "tb/psa_host_model.sv",
      "tb/psa_device_model.sv",
      "tb/perentie_psa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=config +then=ur_function",
      "+test=reassembly",
      "+test=errors",
      "+test=ordering +then=np_limit",
      "+test=timers +then=entry_stall,cfg_retry_data",
      "+test=core_reset +then=reset_values",
      "+test=link_reset +then=cut_round,credit_round",
      "+test=ahb_reset +seed=3 +then=ahb_reset_next",
      "+test=reset_sweep +seed=7 +then=lost_answer",
      "+test=lane_stop +then=lane_stop_edge",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/psa_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/perentie_psa_func.sdc"
    ]
  },
  "goal": {
    "figure": "cpl_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}