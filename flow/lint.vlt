`verilator_config
// Primitive models are declarations only when SYNTHESIS is defined
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_*_models.sv"
lint_off -rule UNDRIVEN -file "*sim/ecp5_*_models.sv"
lint_off -rule TIMESCALEMOD -file "*sim/ecp5_*_models.sv"
// rst_eth is also the asynchronous input of reset synchronizers
lint_off -rule SYNCASYNCNET -file "*rtl/jroi_top.sv" -match "*rst_eth*"
lint_off -rule SYNCASYNCNET -file "*rtl/jroi_top.sv" -match "*rst_core*"
lint_off -rule SYNCASYNCNET -file "*rtl/cdc_sync.sv" -match "*u_core_resets*"
lint_off -rule SYNCASYNCNET -file "*rtl/cdc_sync.sv" -match "*u_eth_resets*"
// Modular coordinates keep their low bits, and tag checks read only the top bits of a word
lint_off -rule UNUSEDSIGNAL -file "*rtl/l2g_converter.sv" -match "*_rounded*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/layer_store.sv" -match "*'pushed_out'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/layer_store.sv" -match "*'word'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/layer_store.sv" -match "*'filing_column'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/store_base.sv" -match "*_q_wide*"
// Ones' complement folding adds the carry nibble back into the low 16 bits
lint_off -rule WIDTHEXPAND -file "*rtl/eth_tx_frame.sv"
lint_off -rule WIDTHEXPAND -file "*rtl/eth_rx_frame.sv"
lint_off -rule WIDTHEXPAND -file "*rtl/eth_bus_master.sv"
lint_off -rule WIDTHEXPAND -file "*rtl/eth_host.sv" -match "*phy_reset_timer*"
// Host port counters are addressed 0041h to 0048h, so the index is below eight
lint_off -rule WIDTHTRUNC -file "*rtl/eth_host.sv" -match "*array*"
// RX_OVERRUNS is added up by its crossing, so its bit of the counter events stays clear
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth_host.sv" -match "*'counter_event'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth_ram.sv" -match "*'data_out'*"
// The spy taps take only the fields it records
lint_off -rule UNUSEDSIGNAL -file "*rtl/spy_*.sv"
// Power-up values of the spy's snapshot timer, so that it never starts unknown
lint_off -rule PROCASSINIT -file "*rtl/spy_unit.sv"
// Power-up value of the SRAM release registers, which have no reset (rtl/sram_ctrl.sv)
lint_off -rule PROCASSINIT -file "*rtl/sram_ctrl.sv" -match "*release_q*"
// Power-up values of the spy's cut records, which the core reset keeps (rtl/spy_capture.sv)
lint_off -rule PROCASSINIT -file "*rtl/spy_capture.sv" -match "*'cut'*"
lint_off -rule PROCASSINIT -file "*rtl/spy_capture.sv" -match "*'rst_q'*"
