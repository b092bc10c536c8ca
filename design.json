{
  "top": "l2p",
  "files": [
    "rtl/l2p_pkg.sv",
    "rtl/l2p_clock_gate.sv",
    "rtl/l2p_sram_map.sv",
    "rtl/l2p_sram_tag.sv",
    "rtl/l2p_sram_victim.sv",
    "rtl/l2p_rf_bitmap.sv",
    "rtl/l2p_rf_count.sv",
    "rtl/l2p_reset_ctrl.sv",
    "rtl/l2p_cfg.sv",
    "rtl/l2p_lane.sv",
    "rtl/l2p_req_xbar.sv",
    "rtl/l2p_map_bank.sv",
    "rtl/l2p_rsp_xbar.sv",
    "rtl/l2p_upd_xbar.sv",
    "rtl/l2p_bitmap_bank.sv",
    "rtl/l2p_count_bank.sv",
    "rtl/l2p_victim.sv",
    "rtl/l2p_seg_in.sv",
    "rtl/l2p_seg_out.sv",
    "rtl/l2p_update.sv",
    "rtl/l2p.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "l2p_tb",
    "files": ["tb/l2p_tb_pkg.sv", "tb/l2p_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_entry",
      "+test=half_stream",
      "+test=compare",
      "+test=backpressure",
      "+test=fills",
      "+test=counts",
      "+test=config",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference/l2p_model.py",
  "macros": ["fakeram7_256x34", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/l2p_func.sdc"]},
  "goal": {"figure": "bench_sustained_commits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
