{
  "top": "rumba_rx",
  "files": [
    "rtl/rumba_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_fwd.sv",
    "rtl/secded_enc.sv",
    "rtl/secded_dec.sv",
    "rtl/lbuf_ram.sv",
    "rtl/rx_afe.sv",
    "rtl/cdr.sv",
    "rtl/framer.sv",
    "rtl/deskew.sv",
    "rtl/cfg_dec.sv",
    "rtl/cfg_regs.sv",
    "rtl/pkt_dec.sv",
    "rtl/line_wr.sv",
    "rtl/line_ctl.sv",
    "rtl/col_port.sv",
    "rtl/clk_rst.sv",
    "rtl/clk_mon.sv",
    "rtl/rumba_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ref_clk", "period_ns": 33.333, "target_ns": 33.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rumba_rx_tb",
    "files": ["tb/rumba_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=registers",
      "+test=queue",
      "+test=port_timing",
      "+test=standby",
      "+test=clock_loss",
      "+test=standby_config +then=corrected",
      "+test=resets",
      "+test=sweeps",
      "+test=errors",
      "+test=hazards"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rumba_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "rx_afe"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
