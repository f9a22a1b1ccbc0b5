{
  "top": "sargasso_xch",
  "files": [
    "rtl/xch_sync.sv",
    "rtl/xch_reset_mux.sv",
    "rtl/xch_reset_sync.sv",
    "rtl/xch_clock_gate.sv",
    "rtl/xch_clock_mux.sv",
    "rtl/xch_sram_ring.sv",
    "rtl/xch_sram_bank.sv",
    "rtl/xch_async_fifo.sv",
    "rtl/xch_rx.sv",
    "rtl/xch_merge.sv",
    "rtl/xch_engine.sv",
    "rtl/xch_hist_bank.sv",
    "rtl/xch_readout.sv",
    "rtl/xch_spi.sv",
    "rtl/xch_regs.sv",
    "rtl/xch_core.sv",
    "rtl/sargasso_xch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "porta_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "portb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sargasso_xch_tb",
    "files": [
      "model/xch_model_pkg.sv",
      "tb/sargasso_xch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=access",
      "+test=binning",
      "+test=ring",
      "+test=backpressure",
      "+test=samebin",
      "+test=resets",
      "+test=random +seed=1",
      "+test=flush",
      "+test=limits",
      "+test=lockstep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xch_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
