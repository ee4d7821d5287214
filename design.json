{
  "top": "epd_node",
  "files": [
    "rtl/epd_pkg.sv",
    "rtl/lib/epd_clock_gate.sv",
    "rtl/lib/epd_reset_sync.sv",
    "rtl/lib/epd_rf_128x64.sv",
    "rtl/lib/epd_rf_64x64_2clk.sv",
    "rtl/lib/epd_skid_buffer.sv",
    "rtl/lib/epd_sram_256x64.sv",
    "rtl/lib/epd_sync2.sv",
    "rtl/panel/epd_panel.sv",
    "rtl/panel/panel_booth_dot.sv",
    "rtl/panel/panel_chan_rx.sv",
    "rtl/panel/panel_chan_store.sv",
    "rtl/panel/panel_ctrl.sv",
    "rtl/panel/panel_gram_acc.sv",
    "rtl/panel/panel_ingest.sv",
    "rtl/panel/panel_lane.sv",
    "rtl/panel/panel_link_tx.sv",
    "rtl/node/epd_node.sv",
    "rtl/node/node_cfg.sv",
    "rtl/node/node_combiner.sv",
    "rtl/node/node_combiner_scale.sv",
    "rtl/node/node_ep_core.sv",
    "rtl/node/node_ep_gram_cache.sv",
    "rtl/node/node_ep_hold.sv",
    "rtl/node/node_ep_multiplier.sv",
    "rtl/node/node_ep_output.sv",
    "rtl/node/node_ep_recip.sv",
    "rtl/node/node_ep_solve_lane.sv",
    "rtl/node/node_ep_update.sv",
    "rtl/node/node_gram_store.sv",
    "rtl/node/node_link_rx.sv",
    "rtl/node/node_reset.sv",
    "rtl/node/node_seq.sv",
    "rtl/node/node_soft_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "fh_clk",
      "period_ns": 2.034,
      "target_ns": 2.034
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fh_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epd_node_tb",
    "files": [
      "tb/epd_tb_pkg.sv",
      "tb/axil_master.sv",
      "tb/chan_source.sv",
      "tb/sample_source.sv",
      "tb/soft_checker.sv",
      "tb/reset_monitor.sv",
      "tb/epd_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full8",
      "+test=cfg_change",
      "+test=backpressure",
      "+test=axil+soft_stall+reset_core+reset_cfg",
      "+test=reset_fh+reset_slot_end",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=abort_keep",
      "+test=sample_lag+core_lag+core_lag_long",
      "+test=slot_agree+late_channel+late_channel_core+late_channel_far+late_channel_waiting+core_lag_start+core_lag_start_enabled+start_newer+start_older+late_start_core+late_start",
      "+test=drop_count+enable_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epd_model.py",
  "macros": [
    "epd_panel",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/epd_node/config.mk",
    "sdc": [
      "constraints/epd_node.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 72
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
