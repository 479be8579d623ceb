// Host port testbench: RGMII PHY model, request builder and register target model.
`timescale 1ns / 1ps
module tb_eth_host;

  localparam logic [47:0] OWN_MAC   = 48'h02_4A_52_4F_49_00;
  localparam logic [31:0] OWN_IP    = 32'h0A_00_00_02;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_5E_10_20_30;
  localparam logic [31:0] HOST_IP   = 32'h0A_00_00_01;
  localparam logic [15:0] HOST_PORT = 16'd50123;
  localparam logic [15:0] UDP_PORT  = 16'h4A52;
  localparam int PHY_RESET_CYCLES = 200;
  localparam int WATCHDOG = 1024;

  typedef byte unsigned bytes_t[$];
  typedef logic [63:0] ops_t[$];

  // CLOCKS
  // The receive clock runs 250 ppm fast against eth_clk, so the crossing FIFO fills
  // slowly during a frame. The PHY launches data on phy_clk and the pin clock follows
  // 2 ns later, as a PHY with internal delay does.
  real rx_period = 7.998;
  logic eth_clk = 0, phy_clk = 0, rgmii_rxc = 0;
  logic rst_eth = 1;

  always #4.0 eth_clk = ~eth_clk;
  always #(rx_period / 2) phy_clk = ~phy_clk;
  initial begin
    #2.0;
    forever #(rx_period / 2) rgmii_rxc = ~rgmii_rxc;
  end

  // DUT
  logic       rgmii_rx_ctl = 0, rgmii_txc, rgmii_tx_ctl, phy_reset_n;
  logic [3:0] rgmii_rxd = '0, rgmii_txd;
  logic        bus_req, bus_we, bus_ack = 0, bus_err = 0;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata = '0;

  eth_host #(
    .OWN_MAC(OWN_MAC), .OWN_IP(OWN_IP), .PHY_RESET_CYCLES(PHY_RESET_CYCLES), .WATCHDOG(WATCHDOG)
  ) dut (.*);

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 30) $display("%0t ERROR %s", $time, message);
  endtask

  // CHECKSUMS
  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(bytes_t data, int start);
    logic [31:0] sum = 0;
    for (int i = start; i < start + 20; i += 2) sum += {data[i], data[i+1]};
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // FRAME BUILDERS
  task automatic put(ref bytes_t frame, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) frame.push_back(value[8*i +: 8]);
  endtask

  task automatic build_udp(ref bytes_t frame, input logic [47:0] mac, input logic [31:0] ip,
                           input logic [15:0] port, input bytes_t payload,
                           input bit bad_checksum = 0);
    int ip_start;
    logic [15:0] checksum;
    frame = {};
    put(frame, mac, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0800, 2);
    ip_start = frame.size();
    put(frame, 16'h4500, 2);
    put(frame, 28 + payload.size(), 2);
    put(frame, 16'h1234, 2);
    put(frame, 16'h4000, 2);
    put(frame, 16'h4011, 2);
    put(frame, 16'h0000, 2);
    put(frame, HOST_IP, 4);
    put(frame, ip, 4);
    checksum = ip_checksum(frame, ip_start) ^ (bad_checksum ? 16'h0100 : 16'h0000);
    frame[ip_start + 10] = checksum[15:8];
    frame[ip_start + 11] = checksum[7:0];
    put(frame, HOST_PORT, 2);
    put(frame, port, 2);
    put(frame, 8 + payload.size(), 2);
    put(frame, 16'h0000, 2);
    foreach (payload[i]) frame.push_back(payload[i]);
  endtask

  function automatic bytes_t request_payload(logic [15:0] sequence_number, logic [15:0] count,
                                             ops_t ops);
    bytes_t payload;
    for (int i = 1; i >= 0; i--) payload.push_back(sequence_number[8*i +: 8]);
    for (int i = 1; i >= 0; i--) payload.push_back(count[8*i +: 8]);
    foreach (ops[k]) for (int i = 7; i >= 0; i--) payload.push_back(ops[k][8*i +: 8]);
    return payload;
  endfunction

  task automatic build_arp(ref bytes_t frame, input logic [31:0] target_ip);
    frame = {};
    put(frame, 48'hFFFF_FFFF_FFFF, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0806, 2);
    put(frame, 64'h0001_0800_0604_0001, 8);
    put(frame, HOST_MAC, 6);
    put(frame, HOST_IP, 4);
    put(frame, 48'h0, 6);
    put(frame, target_ip, 4);
  endtask

  // PHY RECEIVE SIDE, DRIVES THE DUT
  logic [9:0] rx_queue [$];          // {er, dv, byte}
  logic [9:0] rx_symbol = '0;

  always @(posedge phy_clk) begin
    rx_symbol = rx_queue.size() > 0 ? rx_queue.pop_front() : 10'h000;
    rgmii_rxd    = rx_symbol[3:0];
    rgmii_rx_ctl = rx_symbol[8];
  end

  always @(negedge phy_clk) begin
    rgmii_rxd    = rx_symbol[7:4];
    rgmii_rx_ctl = rx_symbol[8] ^ rx_symbol[9];
  end

  // Queues a frame with preamble, FCS and the minimum gap. Frames shorter than 60 bytes
  // are padded. A nonzero fcs_flip corrupts the FCS, and error_at raises RX_ER on a byte.
  task automatic send_frame(input bytes_t frame, input logic [31:0] fcs_flip = 0,
                            input int error_at = -1);
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame) ^ fcs_flip;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    repeat (7) rx_queue.push_back({2'b01, 8'h55});
    rx_queue.push_back({2'b01, 8'hD5});
    foreach (frame[i]) rx_queue.push_back({i == error_at, 1'b1, frame[i]});
    repeat (12) rx_queue.push_back(10'h000);
  endtask

  task automatic wait_sent();
    while (rx_queue.size() > 0) @(posedge phy_clk);
  endtask

  // PHY TRANSMIT SIDE, SAMPLES THE DUT
  // The PHY delays rgmii_txc by 2 ns inside, so the edge-aligned data is taken 2 ns
  // after each clock edge.
  bytes_t tx_frame, tx_frames [$];
  logic [3:0] tx_low;
  logic       tx_en_rise, tx_active = 0;
  int         tx_frames_started = 0;

  always @(posedge rgmii_txc) begin
    #2.0;
    tx_low     = rgmii_txd;
    tx_en_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    #2.0;
    if (rgmii_tx_ctl != tx_en_rise) fail("TX_ER asserted or tx_ctl unstable");
    if (tx_en_rise) begin
      if (!tx_active) tx_frames_started++;
      tx_active = 1;
      tx_frame.push_back({rgmii_txd, tx_low});
    end else if (tx_active) begin
      tx_active = 0;
      tx_frames.push_back(tx_frame);
      tx_frame = {};
    end
  end

  // Takes the next transmitted frame, checks preamble and FCS, and strips both.
  task automatic next_frame(output bytes_t frame, output bit found, input int timeout_ns = 100000);
    int waited = 0;
    found = 0;
    frame = {};
    while (tx_frames.size() == 0 && waited < timeout_ns) begin
      #100;
      waited += 100;
    end
    if (tx_frames.size() == 0) return;
    frame = tx_frames.pop_front();
    found = 1;
    for (int i = 0; i < 8; i++)
      if (frame.size() <= i || frame[i] != (i == 7 ? 8'hD5 : 8'h55)) begin
        fail($sformatf("preamble byte %0d is %02h", i, frame.size() > i ? frame[i] : 0));
        return;
      end
    frame = frame[8:$];
    if (frame.size() < 64) fail($sformatf("frame of %0d bytes is shorter than 64", frame.size()));
    if (crc32(frame) != 32'h2144DF1C) fail("bad FCS on a transmitted frame");
    frame = frame[0:$-4];
  endtask

  function automatic logic [63:0] get(bytes_t frame, int start, int count);
    logic [63:0] value = 0;
    for (int i = 0; i < count; i++) value = {value[55:0], frame[start + i]};
    return value;
  endfunction

  // Checks the Ethernet, IPv4 and UDP headers of a reply and returns its payload.
  task automatic next_reply(output bytes_t payload, output bit found, input int timeout_ns = 100000);
    bytes_t frame;
    int ip_total, udp_length;
    payload = {};
    next_frame(frame, found, timeout_ns);
    if (!found) return;
    if (frame.size() < 46) begin
      fail("reply frame too short");
      found = 0;
      return;
    end
    if (get(frame, 0, 6) != HOST_MAC) fail("reply destination MAC");
    if (get(frame, 6, 6) != OWN_MAC) fail("reply source MAC");
    if (get(frame, 12, 2) != 16'h0800) fail("reply EtherType");
    if (frame[14] != 8'h45 || frame[23] != 8'h11) fail("reply IPv4 version, length or protocol");
    if (ip_checksum(frame, 14) != 0) fail("reply IPv4 header checksum");
    if (get(frame, 26, 4) != OWN_IP || get(frame, 30, 4) != HOST_IP) fail("reply IP addresses");
    if (get(frame, 34, 2) != UDP_PORT || get(frame, 36, 2) != HOST_PORT) fail("reply UDP ports");
    ip_total   = get(frame, 16, 2);
    udp_length = get(frame, 38, 2);
    if (ip_total != udp_length + 20) fail("reply IP total length against UDP length");
    if (14 + ip_total > frame.size()) begin
      fail("reply shorter than its IP length");
      found = 0;
      return;
    end
    if (14 + ip_total < frame.size())
      for (int i = 14 + ip_total; i < frame.size(); i++)
        if (frame[i] != 0) fail("nonzero padding");
    payload = frame[42 : 14 + ip_total - 1];
  endtask

  // REGISTER TARGET MODEL
  // Answers after 1 to 20 cycles. Addresses 3000h to 30FFh answer bus_err, as a bridge
  // does for a domain in reset, 7777h never answers, and target_down errs every
  // transfer, including one already waiting.
  typedef struct packed {
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic        err;
    logic [31:0] rdata;
  } transfer_t;

  transfer_t   bus_log [$];
  logic [31:0] registers [logic [15:0]];
  logic        target_down = 0;
  int          transfers = 0, max_response = 20;

  typedef enum {T_IDLE, T_WAIT, T_DONE} target_state_t;
  target_state_t target_state = T_IDLE;
  transfer_t current;
  int delay, done_cycles;

  function automatic logic [31:0] read_value(logic [15:0] addr);
    return registers.exists(addr) ? registers[addr] : {16'hC0DE, addr};
  endfunction

  always @(posedge eth_clk) begin
    bus_ack <= 0;
    bus_err <= 0;
    if (rst_eth) begin
      target_state = T_IDLE;
    end else begin
      case (target_state)
        T_IDLE: if (bus_req) begin
          current       = '0;
          current.we    = bus_we;
          current.addr  = bus_addr;
          current.wdata = bus_wdata;
          delay         = $urandom_range(max_response, 1);
          target_state  = T_WAIT;
        end
        T_WAIT: begin
          if (!bus_req) begin
            if (current.addr != 16'h7777) fail("bus_req dropped before the answer");
            current.err = 1;
            bus_log.push_back(current);
            target_state = T_IDLE;
          end else begin
            if (bus_we != current.we || bus_addr != current.addr || bus_wdata != current.wdata)
              fail("bus request changed while held");
            if (current.addr != 16'h7777) delay--;
            if (target_down || (delay <= 0 && current.addr != 16'h7777)) begin
              current.err = target_down || current.addr[15:8] == 8'h30;
              if (!current.err) begin
                if (current.we) registers[current.addr] = current.wdata;
                else            current.rdata = read_value(current.addr);
              end
              bus_ack   <= !current.err;
              bus_err   <= current.err;
              bus_rdata <= current.err ? 32'hDEAD_BEEF : current.rdata;
              bus_log.push_back(current);
              transfers++;
              done_cycles  = 0;
              target_state = T_DONE;
            end
          end
        end
        T_DONE: begin
          done_cycles++;
          if (!bus_req) target_state = T_IDLE;
          else if (done_cycles > 2) fail("bus_req still high three cycles after the answer");
        end
      endcase
    end
  end

  // REQUESTS
  int sequence_counter = 16'h0100;

  function automatic logic [63:0] read_op(logic [15:0] addr);
    return {8'h01, 8'h00, addr, 32'h0};
  endfunction

  function automatic logic [63:0] write_op(logic [15:0] addr, logic [31:0] data);
    return {8'h02, 8'h00, addr, data};
  endfunction

  task automatic send_request(input logic [15:0] sequence_number, input ops_t ops);
    bytes_t frame;
    build_udp(frame, OWN_MAC, OWN_IP, UDP_PORT, request_payload(sequence_number, ops.size(), ops));
    send_frame(frame);
  endtask

  // Checks one reply against its request and against the target's log, in order.
  // Returns the data field of every operation.
  task automatic check_reply(input logic [15:0] sequence_number, input ops_t ops,
                             output logic [31:0] data [$], output logic [7:0] status [$]);
    bytes_t payload;
    bit found;
    transfer_t transfer;
    data = {};
    status = {};
    next_reply(payload, found);
    if (!found) begin
      fail($sformatf("no reply to request %04h", sequence_number));
      return;
    end
    if (payload.size() != 4 + 8 * ops.size()) begin
      fail($sformatf("reply %04h has %0d payload bytes, expected %0d", sequence_number,
                     payload.size(), 4 + 8 * ops.size()));
      return;
    end
    if (get(payload, 0, 2) != sequence_number) fail("reply sequence number");
    if (get(payload, 2, 2) != ops.size()) fail("reply operation count");
    foreach (ops[k]) begin
      logic [63:0] reply_op;
      logic [7:0] code, expected_status;
      logic [31:0] expected_data;
      reply_op = get(payload, 4 + 8 * k, 8);
      code = ops[k][63:56];
      expected_data = ops[k][31:0];
      if (code != 8'h01 && code != 8'h02) begin
        expected_status = 8'h02;
      end else if (ops[k][47:36] == 12'h004) begin
        expected_status = 8'h00;
        expected_data   = code == 8'h01 ? reply_op[31:0] : ops[k][31:0];
      end else if (bus_log.size() == 0) begin
        fail($sformatf("operation %0d of %04h has no bus transfer", k, sequence_number));
        expected_status = 8'hEE;
      end else begin
        transfer = bus_log.pop_front();
        if (transfer.we != (code == 8'h02) || transfer.addr != ops[k][47:32]
            || (transfer.we && transfer.wdata != ops[k][31:0]))
          fail($sformatf("operation %0d of %04h: bus saw we %0d addr %04h data %08h", k,
                         sequence_number, transfer.we, transfer.addr, transfer.wdata));
        expected_status = transfer.err ? 8'h01 : 8'h00;
        if (!transfer.we) expected_data = transfer.err ? 32'h0 : transfer.rdata;
      end
      if (reply_op[63:56] != code || reply_op[47:32] != ops[k][47:32])
        fail($sformatf("operation %0d of %04h echoed as %016h", k, sequence_number, reply_op));
      if (reply_op[55:48] != expected_status || reply_op[31:0] != expected_data)
        fail($sformatf("operation %0d of %04h: status %02h data %08h, expected %02h %08h", k,
                       sequence_number, reply_op[55:48], reply_op[31:0], expected_status,
                       expected_data));
      data.push_back(reply_op[31:0]);
      status.push_back(reply_op[55:48]);
    end
  endtask

  task automatic transact(input ops_t ops, output logic [31:0] data [$],
                          output logic [7:0] status [$]);
    logic [15:0] sequence_number = 16'(sequence_counter++);
    send_request(sequence_number, ops);
    check_reply(sequence_number, ops, data, status);
  endtask

  task automatic read_host(input logic [15:0] addr, output logic [31:0] value);
    logic [31:0] data [$];
    logic [7:0] status [$];
    ops_t ops = '{read_op(addr)};
    transact(ops, data, status);
    value = data.size() > 0 ? data[0] : 32'hFFFF_FFFF;
  endtask

  task automatic expect_host(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_host(addr, value);
    if (value != expected) fail($sformatf("%s is %0d, expected %0d", name, value, expected));
    else $display("  %s = %0d", name, value);
  endtask

  task automatic expect_silence(input int ns, input string what);
    bytes_t frame;
    bit found;
    next_frame(frame, found, ns);
    if (found) fail($sformatf("unexpected frame after %s", what));
  endtask

  task automatic check_bus_idle(input string what);
    if (bus_log.size() != 0) begin
      fail($sformatf("%0d unexpected bus transfers after %s", bus_log.size(), what));
      bus_log = {};
    end
  endtask

  task automatic expect_statuses(input logic [7:0] status [$], input logic [7:0] expected [$]);
    string seen = "", wanted = "";
    foreach (status[i]) seen = {seen, $sformatf(" %02h", status[i])};
    foreach (expected[i]) wanted = {wanted, $sformatf(" %02h", expected[i])};
    if (seen != wanted) fail({"statuses", seen, ", expected", wanted});
  endtask

  // TESTS
  task automatic test_arp();
    bytes_t frame, reply;
    bit found;
    build_arp(frame, OWN_IP);
    send_frame(frame);
    next_frame(reply, found);
    if (!found) begin
      fail("no ARP reply");
      return;
    end
    if (get(reply, 0, 6) != HOST_MAC || get(reply, 6, 6) != OWN_MAC || get(reply, 12, 2) != 16'h0806)
      fail("ARP reply Ethernet header");
    if (get(reply, 14, 8) != 64'h0001_0800_0604_0002) fail("ARP reply type, sizes or operation");
    if (get(reply, 22, 6) != OWN_MAC || get(reply, 28, 4) != OWN_IP) fail("ARP reply sender");
    if (get(reply, 32, 6) != HOST_MAC || get(reply, 38, 4) != HOST_IP) fail("ARP reply target");
    $display("  ARP reply of %0d bytes", reply.size() + 4);

    build_arp(frame, OWN_IP + 1);
    send_frame(frame);
    expect_silence(20000, "an ARP request for another address");
    expect_host(16'h0046, 1, "ARP_REPLIES");
    expect_host(16'h0043, 1, "FRAMES_DROPPED");
  endtask

  task automatic test_read_write();
    logic [31:0] data [$], values [16];
    logic [7:0] status [$];
    ops_t ops;
    for (int i = 0; i < 16; i++) begin
      values[i] = $urandom;
      ops.push_back(write_op(16'h0200 + 16'(i), values[i]));
    end
    transact(ops, data, status);
    ops = {};
    for (int i = 15; i >= 0; i--) ops.push_back(read_op(16'h0200 + 16'(i)));
    ops.push_back(read_op(16'h0000));
    transact(ops, data, status);
    for (int i = 0; i < 16; i++)
      if (data.size() == 17 && data[i] != values[15 - i]) fail($sformatf("read back %0d", i));
    ops = '{write_op(16'h1234, 32'h0BAD_CAFE), read_op(16'h1234), write_op(16'h1234, 32'h5A5A_A5A5),
            read_op(16'h1234)};
    transact(ops, data, status);
    if (data.size() == 4 && (data[1] != 32'h0BAD_CAFE || data[3] != 32'h5A5A_A5A5))
      fail("write then read of one register");
    check_bus_idle("read and write");
    expect_host(16'h0044, 3, "REQUESTS");
    $display("  %0d bus transfers", transfers);
  endtask

  task automatic test_bad_fcs();
    bytes_t frame;
    ops_t ops = '{write_op(16'h0300, 32'h1111_1111)};
    build_udp(frame, OWN_MAC, OWN_IP, UDP_PORT, request_payload(16'h0BAD, 1, ops));
    send_frame(frame, 32'h0000_0001);
    expect_silence(20000, "a request with a bad FCS");
    send_frame(frame, 32'h0, 30);
    expect_silence(20000, "a request with RX_ER");
    check_bus_idle("a bad FCS");
    expect_host(16'h0042, 2, "RX_ERRORS");
    expect_host(16'h0041, 2, "FRAMES");
  endtask

  task automatic test_other_address();
    bytes_t frame, payload;
    ops_t ops = '{write_op(16'h0300, 32'h2222_2222)};
    payload = request_payload(16'h0A0A, 1, ops);
    build_udp(frame, OWN_MAC, OWN_IP + 1, UDP_PORT, payload);
    send_frame(frame);
    build_udp(frame, OWN_MAC ^ 48'h1, OWN_IP, UDP_PORT, payload);
    send_frame(frame);
    build_udp(frame, OWN_MAC, OWN_IP, UDP_PORT + 1, payload);
    send_frame(frame);
    build_udp(frame, OWN_MAC, OWN_IP, UDP_PORT, payload, 1);
    send_frame(frame);
    expect_silence(30000, "frames for other addresses");
    check_bus_idle("frames for other addresses");
    expect_host(16'h0043, 4, "FRAMES_DROPPED");
    build_udp(frame, 48'hFFFF_FFFF_FFFF, OWN_IP, UDP_PORT, payload);
    send_frame(frame);
    begin
      logic [31:0] data [$];
      logic [7:0] status [$];
      check_reply(16'h0A0A, ops, data, status);
    end
  endtask

  task automatic test_bus_error();
    logic [31:0] data [$];
    logic [7:0] status [$];
    ops_t ops = '{write_op(16'h3000, 32'h1), read_op(16'h30FF), read_op(16'h0001),
                  {8'h05, 8'h00, 16'h0002, 32'h1234_5678}, write_op(16'h0002, 32'h9),
                  {8'h00, 8'h00, 16'h0003, 32'h0}, read_op(16'h0002)};
    transact(ops, data, status);
    expect_statuses(status, '{8'h01, 8'h01, 8'h00, 8'h02, 8'h00, 8'h02, 8'h00});
    check_bus_idle("bus errors");
    expect_host(16'h0048, 2, "BUS_ERRORS");
  endtask

  task automatic test_watchdog();
    logic [31:0] data [$];
    logic [7:0] status [$];
    ops_t ops = '{read_op(16'h0005), read_op(16'h7777), read_op(16'h0006)};
    transact(ops, data, status);
    expect_statuses(status, '{8'h00, 8'h01, 8'h00});
    check_bus_idle("the watchdog");
  endtask

  // A domain goes down in the middle of a long request. Every transfer answered while it
  // is down gets status 01h, and the first one after it comes back succeeds.
  task automatic test_domain_reset();
    logic [31:0] data [$];
    logic [7:0] status [$];
    ops_t ops;
    int phase = 0, errors_seen = 0;
    for (int i = 0; i < 48; i++) ops.push_back(i % 3 == 0 ? write_op(16'h0400 + 16'(i), i) : read_op(16'h0400 + 16'(i)));
    fork
      transact(ops, data, status);
      begin
        wait (transfers >= 10);
        @(posedge eth_clk) target_down <= 1;
        repeat (150) @(posedge eth_clk);
        target_down <= 0;
      end
    join
    foreach (status[i]) begin
      if (phase == 0 && status[i] == 8'h01) phase = 1;
      if (phase == 1 && status[i] == 8'h00) phase = 2;
      if (status[i] == 8'h01) errors_seen++;
      if (phase == 2 && status[i] != 8'h00) fail("error status after the domain came back");
    end
    if (phase != 2) fail("the domain reset was not seen inside the request");
    $display("  %0d of 48 operations answered with 01h", errors_seen);
    check_bus_idle("a domain reset");
  endtask

  // Three requests back to back: the first is executed, the second waits and the third is
  // dropped. Then two requests arrive while a reply is on the wire. The first of them
  // waits and is answered, and the second is dropped.
  task automatic test_back_to_back();
    logic [31:0] data [$];
    logic [7:0] status [$];
    ops_t first_ops, second_ops, third_ops;
    int started;
    for (int i = 0; i < 24; i++) first_ops.push_back(read_op(16'h0500 + 16'(i)));
    second_ops = '{write_op(16'h0600, 32'hAAAA_0001), read_op(16'h0600)};
    third_ops  = '{write_op(16'h0700, 32'hBBBB_0001)};
    send_request(16'h1001, first_ops);
    send_request(16'h1002, second_ops);
    send_request(16'h1003, third_ops);
    check_reply(16'h1001, first_ops, data, status);
    check_reply(16'h1002, second_ops, data, status);
    expect_silence(20000, "the dropped request");
    check_bus_idle("back-to-back requests");
    if (registers.exists(16'h0700)) fail("the dropped request was executed");
    expect_host(16'h0045, 1, "REQUESTS_DROPPED");

    max_response = 2;
    send_request(16'h1004, first_ops);
    started = tx_frames_started;
    wait (tx_frames_started == started + 1);
    if (!tx_active) fail("reply already ended");
    send_request(16'h1005, second_ops);
    send_request(16'h1006, third_ops);
    check_reply(16'h1004, first_ops, data, status);
    check_reply(16'h1005, second_ops, data, status);
    expect_silence(20000, "the request dropped during a reply");
    check_bus_idle("requests during a reply");
    expect_host(16'h0045, 2, "REQUESTS_DROPPED");
  endtask

  task automatic test_limit();
    logic [31:0] data [$];
    logic [7:0] status [$];
    ops_t ops;
    bytes_t frame, payload;
    bit found;
    for (int i = 0; i < 64; i++) ops.push_back(i % 2 ? read_op(16'h0800 + 16'(i / 2)) : write_op(16'h0800 + 16'(i / 2), $urandom));
    transact(ops, data, status);
    ops.push_back(read_op(16'h0900));
    build_udp(frame, OWN_MAC, OWN_IP, UDP_PORT, request_payload(16'h6565, 65, ops));
    send_frame(frame);
    next_reply(payload, found);
    if (!found) fail("no error reply to 65 operations");
    else if (payload.size() != 8 || get(payload, 0, 8) != 64'h6565_0000_FF00_0041)
      fail($sformatf("error reply to 65 operations is %0d bytes %016h", payload.size(), get(payload, 0, 8)));
    ops = '{read_op(16'h0901), read_op(16'h0902)};
    payload = request_payload(16'h7070, 3, ops);
    build_udp(frame, OWN_MAC, OWN_IP, UDP_PORT, payload);
    send_frame(frame);
    next_reply(payload, found);
    if (!found) fail("no error reply to a short request");
    else if (payload.size() != 8 || get(payload, 0, 8) != 64'h7070_0000_FF00_0003)
      fail("error reply to a request shorter than its count");
    check_bus_idle("the operation limit");
    expect_host(16'h0044, 3, "REQUESTS");
  endtask

  // The port is reset in the middle of a request, and a request is sent in the first
  // cycle after the reset ends.
  task automatic test_port_reset();
    logic [31:0] data [$];
    logic [7:0] status [$], value;
    ops_t ops;
    bytes_t payload;
    bit found;
    for (int i = 0; i < 32; i++) ops.push_back(write_op(16'h0A00 + 16'(i), i));
    send_request(16'h2001, ops);
    wait (transfers >= 5);
    @(posedge eth_clk) rst_eth <= 1;
    repeat (4) @(posedge eth_clk);
    rst_eth <= 0;
    bus_log = {};
    @(posedge eth_clk);
    ops = '{read_op(16'h0A00), read_op(16'h0040)};
    send_request(16'h2002, ops);
    check_reply(16'h2002, ops, data, status);
    if (data.size() == 2 && !data[1][1]) fail("receive path not ready after reset");
    expect_silence(5000, "the reset");
    repeat (PHY_RESET_CYCLES) @(posedge eth_clk);
    expect_host(16'h0040, 3, "STATUS");
    expect_host(16'h0044, 2, "REQUESTS");
  endtask

  // The receive domain alone is reset inside a request frame, at idle, and inside a
  // second frame, and a request is sent as each reset ends. Each cut frame counts once in
  // RX_OVERRUNS and is never answered.
  task automatic test_rx_reset();
    logic [31:0] data [$];
    logic [7:0] status [$];
    ops_t long_ops, short_ops;
    for (int i = 0; i < 48; i++) long_ops.push_back(read_op(16'h0B00 + 16'(i)));
    short_ops = '{read_op(16'h0B80), read_op(16'h0040)};

    for (int round = 0; round < 3; round++) begin
      if (round != 1) begin
        send_request(16'h3000 + 16'(round), long_ops);
        wait (rx_queue.size() < 300);
      end
      @(posedge rgmii_rxc);
      force dut.rst_rx = 1'b1;
      wait_sent();
      repeat (20) @(posedge rgmii_rxc);
      release dut.rst_rx;
      send_request(16'h3100 + 16'(round), short_ops);
      check_reply(16'h3100 + 16'(round), short_ops, data, status);
      if (data.size() == 2 && !data[1][1]) fail("receive path not ready after its reset");
    end
    expect_silence(20000, "the cut requests");
    check_bus_idle("the receive resets");
    expect_host(16'h0047, 2, "RX_OVERRUNS");
    expect_host(16'h0042, 0, "RX_ERRORS");
  endtask

  // MAIN
  string test;

  initial begin
    if (crc32('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) != 32'hCBF43926)
      fail("testbench CRC-32");
    if (!$value$plusargs("test=%s", test)) test = "arp";
    repeat (10) @(posedge eth_clk);
    rst_eth <= 0;
    repeat (50) @(posedge eth_clk);
    case (test)
      "arp":          test_arp();
      "read_write":   test_read_write();
      "bad_fcs":      test_bad_fcs();
      "other_address": test_other_address();
      "bus_error":    test_bus_error();
      "watchdog":     test_watchdog();
      "domain_reset": test_domain_reset();
      "back_to_back": test_back_to_back();
      "limit":        test_limit();
      "port_reset":   test_port_reset();
      "rx_reset":     test_rx_reset();
      default:        fail({"unknown test ", test});
    endcase
    if (tx_frames.size() != 0) fail($sformatf("%0d frames left unchecked", tx_frames.size()));
    if (errors == 0) $display("PASS %s", test);
    else             $display("FAIL %s (%0d errors)", test, errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR time-out");
    $display("FAIL %s (time-out)", test);
    $finish;
  end

endmodule
