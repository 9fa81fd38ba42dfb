rtl/nat_clock_gate.v
rtl/nat_reset_sync.v
rtl/nat_sync2.v
rtl/nat_toggle_request.v
rtl/nat_apb_slave.v
rtl/nat_toggle_acknowledge.v
rtl/nat_core_regs.v
rtl/nat_apb_regs.v
rtl/nat_bist_engine.v
rtl/nat_clock_mux.v
rtl/nat_classify.v
rtl/nat_ctx_arbiter.v
rtl/nat_bist_strip.v
rtl/nat_sram_collar.v
rtl/nat_sram_ctx.v
rtl/nat_ctx_bank.v
rtl/nat_ctx_resolve.v
rtl/nat_ctx_window.v
rtl/nat_init_sweep.v
rtl/nat_sram_park.v
rtl/nat_park_buffer.v
rtl/nat_release.v
rtl/nat_scrubber.v
rtl/nat_frag_engine.v
rtl/nat_input_stage.v
rtl/nat_output_fifo.v
rtl/nat_pool_table.v
rtl/nat_rewrite.v
rtl/nat_stats.v
rtl/arnstadt_nat.v
