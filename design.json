{
  "top": "kpb_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "smp_clk", "period_ns": 7.352, "target_ns": 7.352},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "smp_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {"top": "kpb_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/kpb_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/kpb_top/config.mk", "sdc": ["flow/kpb_top/kpb_top.sdc"]},
  "goal": {"figure": "power_mw", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
