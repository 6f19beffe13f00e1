{
  "top": "m13_slice",
  "files": [
    "rtl/m13_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_cross.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/drop_rx.sv",
    "rtl/vt_demap.sv",
    "rtl/bitbuf.sv",
    "rtl/desync.sv",
    "rtl/es_lane.sv",
    "rtl/m12_mux.sv",
    "rtl/m23_mux.sv",
    "rtl/event_collect.sv",
    "rtl/cdc_event_fifo.sv",
    "rtl/cdc_config.sv",
    "rtl/apb_regs.sv",
    "rtl/m13_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.348, "target_ns": 7.348},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "m13_tb",
    "files": ["model/m13_model_pkg.sv", "model/m13_reference.sv", "tb/m13_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 45,
    "plusargs": ["+test=workload", "+test=slip", "+test=reset_core", "+test=reset_apb", "+test=regs",
                 "+test=ais_rate", "+test=burst +seed=3", "+test=underflow", "+test=flush",
                 "+test=flush +slip_at_grant", "+test=leak", "+test=mframe_fields"]
  },
  "spec": "doc/spec.rst",
  "model": "model/m13_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/m13_slice.sdc"]},
  "goal": {"figure": "bench_tributaries_clean", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
