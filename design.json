{
  "top": "kpb_top",
  "files": [
    "rtl/kpb_ahb_slave.sv",
    "rtl/kpb_bank_fetch.sv",
    "rtl/kpb_beam.sv",
    "rtl/kpb_beam_status.sv",
    "rtl/kpb_booth_enc.sv",
    "rtl/kpb_clock_gate.sv",
    "rtl/kpb_combiner.sv",
    "rtl/kpb_config.sv",
    "rtl/kpb_csa_tree.sv",
    "rtl/kpb_csbooth.sv",
    "rtl/kpb_cssq.sv",
    "rtl/kpb_delay_line.sv",
    "rtl/kpb_detector.sv",
    "rtl/kpb_gate_control.sv",
    "rtl/kpb_guard.sv",
    "rtl/kpb_handshake_request.sv",
    "rtl/kpb_handshake_respond.sv",
    "rtl/kpb_kmul.sv",
    "rtl/kpb_kurtosis.sv",
    "rtl/kpb_read_side.sv",
    "rtl/kpb_record_store.sv",
    "rtl/kpb_reset_sync.sv",
    "rtl/kpb_rmw_engine.sv",
    "rtl/kpb_segacc.sv",
    "rtl/kpb_sram_1p_256x64.sv",
    "rtl/kpb_sram_1p_64x64.sv",
    "rtl/kpb_sram_2p_256x32.sv",
    "rtl/kpb_status_snapshot.sv",
    "rtl/kpb_swap_event.sv",
    "rtl/kpb_sync.sv",
    "rtl/kpb_timebase.sv",
    "rtl/kpb_top.sv",
    "rtl/kpb_tracker.sv",
    "rtl/kpb_window_frame.sv",
    "rtl/kpb_window_sums.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kpb_tb",
    "files": [
      "tb/kpb_tb_pkg.sv",
      "tb/kpb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ahb.hex",
      "tests/cases/delay.hex",
      "tests/cases/guards.hex",
      "tests/cases/kurtosis.hex",
      "tests/cases/resets.hex",
      "tests/cases/standby.hex",
      "tests/cases/testmode.hex",
      "tests/cases/workload.hex",
      "tests/cases/startup.hex",
      "tests/cases/firstaccess.hex",
      "tests/cases/bankswap.hex",
      "tests/cases/seed.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=guards",
      "+test=kurtosis",
      "+test=resets",
      "+test=ahb",
      "+test=standby",
      "+test=delay",
      "+test=testmode",
      "+test=startup",
      "+test=firstaccess",
      "+test=bankswap",
      "+test=seed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kpb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "kpb_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kpb_top/config.mk",
    "sdc": [
      "flow/kpb_top/kpb_top.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}