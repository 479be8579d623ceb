rtl/jroi_pkg.sv
rtl/spy_pkg.sv
rtl/store_pkg.sv
rtl/cdc_sync.sv
rtl/cdc_fifo.sv
rtl/stream_slice.sv
rtl/link_fifo.sv
rtl/eth_pkg.sv
rtl/eth_ram.sv
rtl/eth_rgmii_rx.sv
rtl/eth_rx_frame.sv
rtl/eth_bus_master.sv
rtl/eth_tx_frame.sv
rtl/eth_rgmii_tx.sv
rtl/eth_host.sv
rtl/clock_monitor.sv
rtl/jroi_clocks.sv
rtl/link_align.sv
rtl/hit_link_rx.sv
rtl/seed_rx.sv
rtl/lane_tx.sv
rtl/l2g_converter.sv
rtl/router_skid.sv
rtl/router_input.sv
rtl/hit_router.sv
rtl/store_block.sv
rtl/store_bins.sv
rtl/store_base.sv
rtl/store_fifo.sv
rtl/layer_store.sv
rtl/bin_counters.sv
rtl/window_gen.sv
rtl/fine_cut.sv
rtl/query_engine.sv
rtl/multicast.sv
rtl/query_engines.sv
rtl/reg_bridge.sv
rtl/module_mask.sv
rtl/jroi_core.sv
rtl/spy_fifo.sv
rtl/spy_capture.sv
rtl/spy_ring.sv
rtl/sram_ctrl.sv
rtl/spy_unit.sv
rtl/jroi_top.sv
