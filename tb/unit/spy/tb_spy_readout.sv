// Spy readout through the host port: RGMII PHY model, lane bridge, spy and SRAM model.
`timescale 1ns / 1ps
module tb_spy_readout;
  import jroi_pkg::*;

  localparam logic [47:0] OWN_MAC   = 48'h02_4A_52_4F_49_00;
  localparam logic [31:0] OWN_IP    = 32'h0A_00_00_02;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_5E_10_20_30;
  localparam logic [31:0] HOST_IP   = 32'h0A_00_00_01;

  typedef byte unsigned bytes_t[$];

  // CLOCKS AND RESETS
  logic eth_clk = 0, phy_clk = 0, rgmii_rxc = 0, clk_core = 0, clk_lane = 0;
  logic rst_eth = 1, rst_core = 1, rst_lane = 1;

  always #4.0 eth_clk = ~eth_clk;
  always #3.999 phy_clk = ~phy_clk;
  initial begin
    #2.0;
    forever #3.999 rgmii_rxc = ~rgmii_rxc;
  end
  always #6.25 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #5.0 clk_lane = ~clk_lane;
  end

  // The SRAM pins run on twice the lane rate, with rising edges on those of the lane clock.
  logic clk_fast = 0;

  initial begin
    #3.8;
    forever #2.5 clk_fast = ~clk_fast;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("%0t ERROR %s", $time, message);
  endtask

  // HOST PORT
  logic       rgmii_rx_ctl = 0, rgmii_txc, rgmii_tx_ctl, phy_reset_n;
  logic [3:0] rgmii_rxd = '0, rgmii_txd;
  logic        bus_req, bus_we, bus_ack, bus_err;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  eth_host #(.PHY_RESET_CYCLES(200)) host (
    .eth_clk, .rst_eth, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl,
    .rgmii_txd, .phy_reset_n, .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_err,
    .bus_rdata
  );

  // LANE BRIDGE
  // Only the spy window is behind it here. Every other address is answered at once.
  logic [2:0]  lane_down_sync = '1;
  logic        lane_req, lane_we, lane_ack, lane_bridge_ack, lane_bridge_err, other_ack = 0;
  logic [15:0] lane_addr;
  logic [31:0] lane_wdata, lane_rdata, lane_bridge_rdata;
  wire         to_spy = bus_addr[15:2] == 14'h0184;

  always @(posedge eth_clk) lane_down_sync <= {lane_down_sync[1:0], rst_lane};
  always @(posedge eth_clk) other_ack <= bus_req && !to_spy && !other_ack;

  reg_bridge lane_bridge (
    .m_clk (eth_clk), .m_rst (rst_eth), .m_req (bus_req && to_spy), .m_we (bus_we),
    .m_addr (bus_addr), .m_wdata (bus_wdata), .m_ack (lane_bridge_ack), .m_err (lane_bridge_err),
    .m_rdata (lane_bridge_rdata), .m_target_down (lane_down_sync[2]),
    .t_clk (clk_lane), .t_rst (rst_lane), .t_req (lane_req), .t_we (lane_we),
    .t_addr (lane_addr), .t_wdata (lane_wdata), .t_ack (lane_ack), .t_rdata (lane_rdata)
  );

  assign bus_ack   = lane_bridge_ack | other_ack;
  assign bus_err   = lane_bridge_err;
  assign bus_rdata = lane_bridge_ack ? lane_bridge_rdata : 32'h0;

  // SPY AND SRAM
  link_word_t  link_word  [NUM_LINKS];
  logic        link_valid [NUM_LINKS];
  logic        link_ready [NUM_LINKS];
  lane_entry_t lane_entry [NUM_LANES];
  logic        lane_valid [NUM_LANES];
  logic        lane_ready [NUM_LANES];
  logic [7:0]  counters [NUM_LINKS];
  seed_t       seed = '0;
  logic        spy_arm = 0, reg_req = 0, reg_we = 0, reg_select;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz;
  logic [18:0] sram_a;
  logic [3:0]  sram_bw_n;
  wire  [35:0] sram_dq;

  initial
    for (int i = 0; i < 4; i++) begin
      link_word[i] = '0;
      link_valid[i] = 0;
      link_ready[i] = 1;
      lane_entry[i] = '0;
      lane_valid[i] = 0;
      lane_ready[i] = 1;
      counters[i] = 0;
    end

  spy_unit spy (
    .clk_core, .rst_core, .link_word, .link_valid, .link_ready, .seed_valid (1'b0),
    .seed_ready (1'b1), .seed_is_marker (1'b0), .seed, .lane_entry, .lane_valid, .lane_ready,
    .spy_arm, .link_crc_low (counters), .link_framing_low (counters), .seed_framing_low (8'd0),
    .layer_overflow (1'b0), .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_select, .reg_rdata,
    .clk_lane, .clk_fast, .rst_lane, .lane_reg_req (lane_req), .lane_reg_we (lane_we),
    .lane_reg_addr (lane_addr), .lane_reg_wdata (lane_wdata), .lane_reg_ack (lane_ack),
    .lane_reg_rdata (lane_rdata), .sram_clk, .sram_a, .sram_dq, .sram_bw_n, .sram_ce_n,
    .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_cke_n, .sram_zz
  );

  // The pins reach the SRAM 3 ns later, as in tb_spy.
  logic        board_clk, board_ce_n, board_we_n, board_adv_ld_n, board_oe_n, board_cke_n, board_zz;
  logic [18:0] board_a;
  logic [3:0]  board_bw_n;

  assign #3.0 {board_clk, board_ce_n, board_we_n, board_adv_ld_n, board_oe_n, board_cke_n,
               board_zz, board_a, board_bw_n} =
              {sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n,
               sram_zz, sram_a, sram_bw_n};

  tb_sram sram (
    .clk (board_clk), .address (board_a), .dq (sram_dq), .bw_n (board_bw_n),
    .ce_n (board_ce_n), .we_n (board_we_n), .adv_ld_n (board_adv_ld_n), .oe_n (board_oe_n),
    .cke_n (board_cke_n), .zz (board_zz), .host_drive (!spy.u_sram.dq_release[0])
  );

  // FRAMES
  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic put(ref bytes_t frame, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) frame.push_back(value[8*i +: 8]);
  endtask

  function automatic logic [15:0] ip_checksum(bytes_t frame);
    logic [31:0] sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i+1]};
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // A request of operations, each {op, flags, address, data}.
  task automatic build_request(ref bytes_t frame, input logic [15:0] sequence_number,
                               input logic [63:0] ops [$]);
    logic [15:0] checksum;
    int payload = 4 + 8 * ops.size();
    frame = {};
    put(frame, OWN_MAC, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0800, 2);
    put(frame, 16'h4500, 2);
    put(frame, 28 + payload, 2);
    put(frame, 32'h0000_4000, 4);
    put(frame, 16'h4011, 2);
    put(frame, 16'h0000, 2);
    put(frame, HOST_IP, 4);
    put(frame, OWN_IP, 4);
    checksum = ip_checksum(frame);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    put(frame, 16'd50123, 2);
    put(frame, 16'h4A52, 2);
    put(frame, 8 + payload, 2);
    put(frame, 16'h0000, 2);
    put(frame, sequence_number, 2);
    put(frame, ops.size(), 2);
    foreach (ops[i]) put(frame, ops[i], 8);
  endtask

  logic [9:0] rx_queue [$];
  logic [9:0] rx_symbol = '0;

  always @(posedge phy_clk) begin
    rx_symbol = rx_queue.size() > 0 ? rx_queue.pop_front() : 10'h000;
    rgmii_rxd    = rx_symbol[3:0];
    rgmii_rx_ctl = rx_symbol[8];
  end

  always @(negedge phy_clk) begin
    rgmii_rxd    = rx_symbol[7:4];
    rgmii_rx_ctl = rx_symbol[8];
  end

  task automatic send_frame(input bytes_t frame);
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    repeat (7) rx_queue.push_back({2'b01, 8'h55});
    rx_queue.push_back({2'b01, 8'hD5});
    foreach (frame[i]) rx_queue.push_back({2'b01, frame[i]});
    repeat (12) rx_queue.push_back(10'h000);
    while (rx_queue.size() > 0) @(posedge phy_clk);
  endtask

  bytes_t tx_frame, tx_frames [$];
  logic [3:0] tx_low;
  logic       tx_en_rise, tx_active = 0;
  realtime    tx_start;

  always @(posedge rgmii_txc) begin
    #2.0;
    tx_low     = rgmii_txd;
    tx_en_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #2.0;
    if (tx_en_rise) begin
      if (!tx_active) tx_start = $realtime;
      tx_active = 1;
      tx_frame.push_back({rgmii_txd, tx_low});
    end else if (tx_active) begin
      tx_active = 0;
      tx_frames.push_back(tx_frame);
      tx_frame = {};
    end
  end

  // Returns the UDP payload of the next reply, after the preamble, FCS and length checks.
  task automatic next_reply(output bytes_t payload);
    bytes_t frame;
    int waited = 0, ip_total;
    payload = {};
    while (tx_frames.size() == 0 && waited < 400000) begin
      #100;
      waited += 100;
    end
    if (tx_frames.size() == 0) begin
      fail("no reply");
      return;
    end
    frame = tx_frames.pop_front();
    frame = frame[8:$];
    if (crc32(frame) != 32'h2144DF1C) fail("bad FCS on the reply");
    ip_total = {frame[16], frame[17]};
    if ({frame[38], frame[39]} != ip_total - 20) fail("UDP length against IP length");
    if (ip_checksum(frame) != 0) fail("reply IPv4 header checksum");
    if (frame.size() > 1518) fail($sformatf("reply frame of %0d bytes", frame.size()));
    payload = frame[42 : 14 + ip_total - 1];
  endtask

  // CAPTURE
  task automatic put_link(int link, link_word_t word);
    @(posedge clk_core);
    link_word[link] <= word;
    link_valid[link] <= 1;
    @(posedge clk_core);
    link_valid[link] <= 0;
  endtask

  task automatic send_link_event(int link, int event_number, int hits);
    put_link(link, {LK_HEADER, 12'h000, 12'(event_number)});
    for (int i = 0; i < hits; i++) put_link(link, {LK_HIT, 8'(link), 16'($urandom)});
    put_link(link, {LK_TRAILER, 24'h0});
  endtask

  task automatic core_access(logic we, logic [15:0] address, logic [31:0] wdata,
                             output logic [31:0] rdata);
    @(posedge clk_core);
    reg_req <= 1; reg_we <= we; reg_addr <= address; reg_wdata <= wdata;
    @(posedge clk_core);
    reg_req <= 0;
    @(posedge clk_core);
    rdata = reg_rdata;
  endtask

  // Reads count words from address through operation 10h and compares them with the SRAM.
  task automatic readout(logic [18:0] address, int count, logic [7:0] expect_status,
                         int extra_ops = 0);
    bytes_t frame, payload;
    logic [63:0] ops [$];
    int words, first_word;
    realtime sent;
    for (int i = 0; i < extra_ops; i++) ops.push_back({8'h01, 8'h00, 16'h0000, 32'h0});
    ops.push_back({8'h10, 8'h00, 16'(count), 32'(address)});
    build_request(frame, 16'h5A00 + 16'(count), ops);
    send_frame(frame);
    sent = $realtime;
    next_reply(payload);
    if (payload.size() < 4 + 8 * ops.size()) begin
      fail("reply payload too short");
      return;
    end
    first_word = 4 + 8 * ops.size();
    words = {payload[first_word - 6], payload[first_word - 5]};
    if (payload[first_word - 8] != 8'h10) fail("operation code not echoed");
    if (payload[first_word - 7] != expect_status)
      fail($sformatf("status %02h, %02h expected", payload[first_word - 7], expect_status));
    if (words != (expect_status == 0 ? count : 0))
      fail($sformatf("%0d words returned, %0d asked", words, count));
    if (payload.size() != first_word + 5 * words)
      fail($sformatf("payload of %0d bytes, %0d expected", payload.size(), first_word + 5 * words));
    for (int i = 0; i < words && first_word + 5 * i + 4 < payload.size(); i++) begin
      logic [35:0] word, stored;
      int at, location;
      at = first_word + 5 * i;
      location = (int'(address) + i) % (1 << 19);
      word = {payload[at][3:0], payload[at+1], payload[at+2], payload[at+3], payload[at+4]};
      stored = sram.memory.exists(location) ? sram.memory[location] : '0;
      if (word != stored) fail($sformatf("word %0d is %h, the SRAM holds %h", i, word, stored));
    end
    $display("  %0d words, status %02h, reply %0d bytes, %.1f us from request to reply",
             words, payload[first_word - 7], payload.size(), (tx_start - sent) / 1000.0);
  endtask

  // TEST
  string test;
  logic [31:0] value, pointer;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "readout";
    repeat (10) @(posedge eth_clk);
    rst_eth <= 0;
    rst_core <= 0;
    @(posedge clk_lane);
    rst_lane <= 0;
    wait (phy_reset_n);
    repeat (50) @(posedge eth_clk);

    case (test)
      // Three captured events read back, refusals while armed and for bad counts.
      "readout": begin
        spy_arm <= 1;
        for (int e = 0; e < 24; e += 8) begin
          fork
            send_link_event(0, e, 47);
            send_link_event(1, e, 46);
            send_link_event(2, e, 45);
            send_link_event(3, e, 44);
          join
          repeat (200) @(posedge clk_core);
        end
        readout(0, 4, 8'h04);
        core_access(1, 16'h0600, 32'h1, value);
        repeat (300) @(posedge clk_core);
        core_access(0, 16'h0602, 0, pointer);
        $display("  WRITE_POINTER = %0d", pointer);
        if (pointer < 256) fail("less than 256 words captured");
        readout(0, 256, 8'h00);
        readout(19'h7FFFE, 3, 8'h00, 15);
        readout(0, 257, 8'h03);
        readout(0, 1, 8'h03, 16);
        readout(0, 0, 8'h03);
      end
      default: fail({"unknown test ", test});
    endcase

    if (sram.errors != 0) fail($sformatf("%0d SRAM model errors", sram.errors));
    if (errors == 0) $display("PASS %s", test);
    else $display("FAIL %s: %0d errors", test, errors);
    $finish;
  end

  initial begin
    #5ms;
    fail("time-out");
    $display("FAIL %s: time-out", test);
    $finish;
  end

endmodule
