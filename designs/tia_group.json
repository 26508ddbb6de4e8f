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
    "rtl/restart_anchor.sv",
    "rtl/group_merge.sv",
    "rtl/group_regs.sv",
    "rtl/tia_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "cap_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "cfg_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": null,
  "bench": {
    "top": "roubaix_tia_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/sram_1p_256x64.sv",
      "rtl/pad_in.sv",
      "rtl/pad_out.sv",
      "rtl/pad_vdd.sv",
      "rtl/pad_vss.sv",
      "rtl/pad_iovdd.sv",
      "rtl/pad_iovss.sv",
      "rtl/clock_reset.sv",
      "rtl/group_sequencer.sv",
      "rtl/merge4.sv",
      "rtl/window_array.sv",
      "rtl/record_writer.sv",
      "rtl/result_port.sv",
      "rtl/spi_slave.sv",
      "rtl/top_regs.sv",
      "rtl/roubaix_tia.sv",
      "model/tia_model.sv",
      "tb/roubaix_tia_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=2",
      "+test=order +seed=3",
      "+test=windows +seed=4",
      "+test=widths +seed=5",
      "+test=overflow +seed=6",
      "+test=spi +seed=7",
      "+test=resets +seed=8",
      "+test=restart +seed=9",
      "+test=align +seed=10",
      "+test=queued +seed=11",
      "+test=protocol +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tia_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tia_group/settings.tcl",
    "sdc": [
      "constraints/tia_group.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
