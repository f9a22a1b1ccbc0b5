rtl/xch_sync.sv
rtl/xch_reset_mux.sv
rtl/xch_reset_sync.sv
rtl/xch_clock_gate.sv
rtl/xch_clock_mux.sv
rtl/xch_sram_ring.sv
rtl/xch_sram_bank.sv
rtl/xch_async_fifo.sv
rtl/xch_rx.sv
rtl/xch_merge.sv
rtl/xch_engine.sv
rtl/xch_hist_bank.sv
rtl/xch_readout.sv
rtl/xch_spi.sv
rtl/xch_regs.sv
rtl/xch_core.sv
rtl/sargasso_xch.sv
