{
  "top": "tia_group",
  "files": [
    "rtl/tia_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/ddr_event_rx.sv",
    "rtl/capture_fifo.sv",
    "rtl/time_normalizer.sv",
    "rtl/pulse_width_checker.sv",
    "rtl/edge_history.sv",
    "rtl/group_merge.sv",
    "rtl/group_regs.sv",
    "rtl/tia_group.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "cap_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "cfg_rst_n", "active": "low", "sync": true},
  "more_resets": null,
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tia_group/settings.tcl", "sdc": ["constraints/tia_group.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
