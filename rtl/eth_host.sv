// Gigabit Ethernet host port over RGMII, master of the register bus.
module eth_host #(
  parameter logic [47:0] OWN_MAC = 48'h02_4A_52_4F_49_00,
  parameter logic [31:0] OWN_IP  = 32'h0A_00_00_02,
  parameter int PHY_RESET_CYCLES = 1_250_000,    // 10 ms at 125 MHz
  parameter int WATCHDOG = 1024
) (
  input  logic        eth_clk,
  input  logic        rst_eth,

  // RGMII
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_reset_n,

  // REGISTER BUS MASTER
  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic [31:0] bus_rdata
);
  import eth_pkg::*;

  // RECEIVE DOMAIN
  logic        rst_rx;
  logic [10:0] rx_word;
  logic        rx_write, rx_ready, rx_overrun;

  cdc_sync_reset u_rst_rx (.clk(rgmii_rxc), .rst_in(rst_eth), .rst_out(rst_rx));

  // UNIT RESETS
  // The frame units spread over the die, so each takes its own registered copy.
  logic [3:0] rst_unit;

  reset_fanout #(.COPIES(4)) u_unit_resets (.clk(eth_clk), .rst_in(rst_eth), .rst_out(rst_unit));

  eth_rgmii_rx u_rgmii_rx (
    .rgmii_rxc    (rgmii_rxc),
    .rst_rx       (rst_rx),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .out_word     (rx_word),
    .out_valid    (rx_write),
    .out_ready    (rx_ready),
    .overrun      (rx_overrun)
  );

  // RECEIVE CROSSING
  // The reader takes a byte in every cycle, so sixteen words cover the drift of the two
  // 125 MHz clocks over the longest frame with a wide margin.
  logic [10:0] fifo_word;
  logic        fifo_valid, fifo_in_reset;

  cdc_fifo #(.WIDTH(11), .DEPTH_LOG2(4)) u_rx_fifo (
    .wr_clk      (rgmii_rxc),
    .wr_rst      (rst_rx),
    .wr_data     (rx_word),
    .wr_valid    (rx_write),
    .wr_ready    (rx_ready),
    .wr_level    (),
    .rd_clk      (eth_clk),
    .rd_rst      (rst_unit[3]),
    .rd_data     (fifo_word),
    .rd_valid    (fifo_valid),
    .rd_ready    (1'b1),
    .rd_level    (),
    .wr_in_reset (),
    .rd_in_reset (fifo_in_reset)
  );

  // The overrun count runs free in the receive domain, because a reset of that domain
  // raises the overrun of the frame it cuts while the reset is still asserted. A toggle
  // cleared by that reset would lose the pulse, or make one of its own.
  logic [31:0] overrun_total;

  cdc_event_count u_overrun_count (
    .src_clk   (rgmii_rxc),
    .src_rst   (1'b0),
    .src_event (rx_overrun),
    .dst_clk   (eth_clk),
    .dst_rst   (rst_unit[3]),
    .total     (overrun_total)
  );

  // FRAME CHECKS AND QUEUE
  logic        request_write;
  logic [7:0]  request_write_address, request_read_address;
  logic        request_read;
  logic [31:0] request_write_data, request_read_data;
  logic        request_valid, request_slot, request_take, slot_release, release_slot;
  request_header_t request, reply;
  logic        arp_valid, arp_take;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        frame_good, frame_bad, frame_dropped, request_dropped;

  eth_rx_frame #(.OWN_MAC(OWN_MAC), .OWN_IP(OWN_IP)) u_rx_frame (
    .clk             (eth_clk),
    .rst             (rst_unit[0]),
    .in_word         (fifo_word),
    .in_valid        (fifo_valid),
    .ram_write       (request_write),
    .ram_address     (request_write_address),
    .ram_data        (request_write_data),
    .request_valid   (request_valid),
    .request_slot    (request_slot),
    .request         (request),
    .request_take    (request_take),
    .slot_release    (slot_release),
    .release_slot    (release_slot),
    .arp_valid       (arp_valid),
    .arp_mac         (arp_mac),
    .arp_ip          (arp_ip),
    .arp_take        (arp_take),
    .frame_good      (frame_good),
    .frame_bad       (frame_bad),
    .frame_dropped   (frame_dropped),
    .request_dropped (request_dropped)
  );

  eth_ram #(.ADDRESS_BITS(8)) u_request_ram (
    .clk           (eth_clk),
    .write         (request_write),
    .write_address (request_write_address),
    .write_data    (request_write_data),
    .read          (request_read),
    .read_address  (request_read_address),
    .read_data     (request_read_data)
  );

  // BUS MASTER
  logic        result_write;
  logic [8:0]  result_write_address, result_read_address;
  logic        result_read;
  logic [35:0] result_write_data, result_read_data;
  logic [8:0]  reply_burst_words;
  logic        reply_valid, reply_done, bus_error_event;
  logic [3:0]  local_address;
  logic [31:0] local_rdata;

  eth_bus_master #(.WATCHDOG(WATCHDOG)) u_master (
    .clk             (eth_clk),
    .rst             (rst_unit[1]),
    .request_valid   (request_valid),
    .request_slot    (request_slot),
    .request         (request),
    .request_take    (request_take),
    .slot_release    (slot_release),
    .release_slot    (release_slot),
    .request_read    (request_read),
    .request_address (request_read_address),
    .request_data    (request_read_data),
    .result_write    (result_write),
    .result_address  (result_write_address),
    .result_data     (result_write_data),
    .reply_valid     (reply_valid),
    .reply           (reply),
    .reply_burst_words (reply_burst_words),
    .reply_done      (reply_done),
    .local_address   (local_address),
    .local_rdata     (local_rdata),
    .bus_req         (bus_req),
    .bus_we          (bus_we),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_err         (bus_err),
    .bus_rdata       (bus_rdata),
    .bus_error_event (bus_error_event)
  );

  // The burst words follow the results of the operations, so the result RAM holds 512
  // words of 36 bits in the same two blocks.
  eth_ram #(.ADDRESS_BITS(9), .WIDTH(36)) u_result_ram (
    .clk           (eth_clk),
    .write         (result_write),
    .write_address (result_write_address),
    .write_data    (result_write_data),
    .read          (result_read),
    .read_address  (result_read_address),
    .read_data     (result_read_data)
  );

  // TRANSMIT
  logic       tx_en;
  logic [7:0] tx_data;

  eth_tx_frame #(.OWN_MAC(OWN_MAC), .OWN_IP(OWN_IP)) u_tx_frame (
    .clk            (eth_clk),
    .rst            (rst_unit[2]),
    .arp_valid      (arp_valid),
    .arp_mac        (arp_mac),
    .arp_ip         (arp_ip),
    .arp_take       (arp_take),
    .reply_valid    (reply_valid),
    .reply          (reply),
    .reply_burst_words (reply_burst_words),
    .reply_done     (reply_done),
    .result_read    (result_read),
    .result_address (result_read_address),
    .result_data    (result_read_data),
    .tx_en          (tx_en),
    .tx_data        (tx_data)
  );

  eth_rgmii_tx u_rgmii_tx (
    .clk          (eth_clk),
    .tx_en        (tx_en),
    .tx_data      (tx_data),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // HOST PORT COUNTERS
  logic [NUM_COUNTERS-1:0] counter_event;
  logic [31:0] counter [NUM_COUNTERS];

  assign counter_event = {bus_error_event, 1'b0, arp_take, request_dropped,
                          reply_done, frame_dropped, frame_bad, frame_good};

  // The saturation test is registered from the count before. Events of one counter are
  // at least two cycles apart, so a count never passes FFFFFFFFh.
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    if (i == int'(HOST_RX_OVERRUNS) - 1) begin : g_crossed
      assign counter[i] = overrun_total;
    end else begin : g_local
      logic near_full;
      always_ff @(posedge eth_clk) begin
        near_full <= &counter[i][31:1];
        if (rst_eth)
          counter[i] <= '0;
        else if (counter_event[i] && !(near_full && counter[i][0]))
          counter[i] <= counter[i] + 1'b1;
      end
    end
  end

  // HOST PORT REGISTERS
  always_ff @(posedge eth_clk) begin
    local_rdata <= '0;
    if (local_address == HOST_STATUS)
      local_rdata <= {30'd0, !fifo_in_reset, phy_reset_n};
    else if (local_address <= HOST_BUS_ERRORS)
      local_rdata <= counter[local_address - 1'b1];
  end

  // PHY RESET
  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] phy_reset_timer;

  always_ff @(posedge eth_clk) begin
    if (rst_eth) begin
      phy_reset_timer <= '0;
      phy_reset_n     <= 1'b0;
    end else if (phy_reset_timer == PHY_RESET_CYCLES) begin
      phy_reset_n <= 1'b1;
    end else begin
      phy_reset_timer <= phy_reset_timer + 1'b1;
    end
  end

endmodule
