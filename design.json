{
  "top": "mrx_rx",
  "files": [
    "rtl/mrx_pkg.sv",
    "rtl/mrx_sync.sv",
    "rtl/mrx_clock_gate.sv",
    "rtl/mrx_sram_256x128.sv",
    "rtl/mrx_sram_256x64.sv",
    "rtl/mrx_ingress.sv",
    "rtl/mrx_tracker.sv",
    "rtl/mrx_cpl_cache.sv",
    "rtl/mrx_cpl_queue.sv",
    "rtl/mrx_csr.sv",
    "rtl/mrx_wbuf_alloc.sv",
    "rtl/mrx_wbuf_bank.sv",
    "rtl/mrx_xbar.sv",
    "rtl/mrx_media_port.sv",
    "rtl/mrx_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ctl_clk", "period_ns": 1.6667, "target_ns": 1.6667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mrx_tb",
    "files": ["tb/mrx_ref_model.sv", "tb/mrx_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency +then=wake",
      "+test=duplicates +then=reuse_beside_replay",
      "+test=replay_refused +then=unseen_all",
      "+test=checks +then=failed_copy",
      "+test=backpressure +then=read_ack_race",
      "+test=fill +then=retry_rate",
      "+test=pulls +then=pull_ahead",
      "+test=axi",
      "+test=reset_core +then=reset_asleep",
      "+test=reset_ctl",
      "+test=random +then=idle_gaps +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mrx_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/mrx_rx_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
