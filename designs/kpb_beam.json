{
  "top": "kpb_beam",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "smp_clk", "period_ns": 7.352, "target_ns": 7.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "kpb_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "instance": "dut.u_beam0", "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/kpb_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/kpb_beam/config.mk", "sdc": ["flow/kpb_beam/kpb_beam.sdc"]},
  "goal": {"figure": "power_mw", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
