// RGMII PHY at 1000 Mb/s with internal clock delays, and the host side of the register protocol.
`timescale 1ns / 1ps

module tb_phy #(
  parameter real PPM = 20.0,          // receive clock against nominal
  parameter real START_NS = 2.9,
  parameter real SKEW_NS = 0.0        // receive data against the centred position, later if positive
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  input  logic       reset_n
);
  import tb_pkg::*;

  localparam logic [47:0] OWN_MAC   = 48'h02_4A_52_4F_49_00;
  localparam logic [31:0] OWN_IP    = 32'h0A_00_00_02;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_5E_10_20_30;
  localparam logic [31:0] HOST_IP   = 32'h0A_00_00_01;
  localparam logic [15:0] HOST_PORT = 16'hC3CB;
  localparam logic [15:0] UDP_PORT  = 16'h4A52;
  localparam int MAX_OPERATIONS = 64;

  typedef byte unsigned bytes_t [$];

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
  end

  // CHECKSUMS
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t data);
    logic [31:0] sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {16'h0, data[i], data[i + 1]};
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic void put(ref bytes_t frame, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) frame.push_back(value[8 * i +: 8]);
  endfunction

  function automatic logic [63:0] get(input bytes_t frame, input int at, input int count);
    logic [63:0] value = '0;
    for (int i = 0; i < count; i++) value = {value[55:0], frame[at + i]};
    return value;
  endfunction

  // RECEIVE CLOCK AND DATA
  // The PHY delays rxc by a quarter period, so each nibble changes 2 ns after the edge
  // before the one that samples it, plus SKEW_NS: the low nibble with RX_DV for the rising
  // edge, the high nibble with RX_DV xor RX_ER for the falling edge.
  initial begin
    static realtime next_edge = START_NS;
    forever begin
      #(next_edge - $realtime);
      rxc = ~rxc;
      next_edge = next_edge + 4.0 * (1.0 + PPM * 1.0e-6);
    end
  end

  logic [9:0] rx_queue [$];         // {error, valid, byte}
  logic [9:0] rx_symbol = '0;

  always @(negedge rxc) begin
    #(2.0 + SKEW_NS);
    rx_symbol = rx_queue.size() > 0 ? rx_queue.pop_front() : 10'h000;
    rxd = rx_symbol[3:0];
    rx_ctl = rx_symbol[8];
  end

  always @(posedge rxc) begin
    #(2.0 + SKEW_NS);
    rxd = rx_symbol[7:4];
    rx_ctl = rx_symbol[8] ^ rx_symbol[9];
  end

  int frames_sent = 0;

  // The frame is given without its FCS. It is padded to 60 bytes, and 12 idle bytes follow.
  task automatic send_frame(input bytes_t frame, input bit wait_sent = 1'b1,
                            input bit bad_fcs = 1'b0);
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame) ^ {31'h0, bad_fcs};
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
    repeat (7) rx_queue.push_back({2'b01, 8'h55});
    rx_queue.push_back({2'b01, 8'hD5});
    foreach (frame[i]) rx_queue.push_back({2'b01, frame[i]});
    repeat (12) rx_queue.push_back(10'h000);
    frames_sent++;
    if (wait_sent)
      while (rx_queue.size() > 0) @(posedge rxc);
  endtask

  function automatic bit receive_idle();
    return rx_queue.size() == 0;
  endfunction

  // TRANSMIT CAPTURE
  // rgmii_txc leaves edge-aligned with the data and the PHY samples 2 ns after each edge.
  typedef struct {
    bytes_t  data;
    realtime start;
    realtime stop;
  } frame_t;

  frame_t  tx_frames [$];           // good frames, preamble and FCS removed
  bytes_t  tx_bytes;
  logic [3:0] tx_low;
  logic    tx_enable = 1'b0;
  logic    tx_error = 1'b0;
  bit      tx_active = 1'b0;
  realtime tx_start;
  int      frames_received = 0;
  int      frames_cut = 0;          // bad FCS or preamble, or TX_ER inside
  int      cuts_allowed = 0;        // the eth reset case expects frames cut on the wire

  always @(posedge txc) begin
    #2.0;
    tx_low = txd;
    tx_enable = tx_ctl;
    if (checks_armed && reset_n === 1'b1 && $isunknown({tx_ctl, txd}))
      tb_error($sformatf("rgmii_tx_ctl %b or rgmii_txd %b is unknown", tx_ctl, txd));
  end

  always @(negedge txc) begin
    #2.0;
    if (tx_enable === 1'b1) begin
      if (!tx_active) begin
        tx_start = $realtime;
        tx_error = 1'b0;
      end
      tx_active = 1'b1;
      tx_bytes.push_back({txd, tx_low});
      if (tx_ctl !== 1'b1)
        tx_error = 1'b1;
    end else if (tx_active) begin
      tx_active = 1'b0;
      end_frame(tx_bytes, tx_start);
      tx_bytes = {};
    end
  end

  // Whatever the pins carry before the reset has ended is not a frame.
  function automatic void end_frame(input bytes_t data, input realtime start);
    bit good;
    frame_t frame;
    if (!checks_armed)
      return;
    good = !tx_error && data.size() >= 72;
    for (int i = 0; i < 8 && good; i++)
      good = data[i] == (i == 7 ? 8'hD5 : 8'h55);
    if (good) begin
      data = data[8:$];
      good = crc32(data) == 32'h2144DF1C;
    end
    if (!good) begin
      frames_cut++;
      if (frames_cut > cuts_allowed)
        tb_error($sformatf("RGMII frame of %0d bytes from %0.1f ns has a bad preamble, FCS or TX_ER",
                           data.size(), start));
      return;
    end
    if (data.size() > 1518)
      tb_error($sformatf("RGMII frame of %0d bytes", data.size()));
    frame.data = data[0:data.size() - 5];
    frame.start = start;
    frame.stop = $realtime;
    tx_frames.push_back(frame);
    frames_received++;
  endfunction

  // REGISTER PROTOCOL
  logic [15:0] next_sequence = 16'h0100;
  frame_t      replies [int];         // by request_number number
  realtime     request_sent [int];

  task automatic send_request(input logic [63:0] operations [$], output logic [15:0] request_number,
                              input bit wait_sent = 1'b1, input logic [31:0] ip = OWN_IP,
                              input bit bad_fcs = 1'b0);
    bytes_t frame;
    logic [15:0] checksum;
    int payload;
    payload = 4 + 8 * operations.size();
    request_number = next_sequence;
    next_sequence++;
    put(frame, OWN_MAC, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0800, 2);
    put(frame, 16'h4500, 2);
    put(frame, 64'(28 + payload), 2);
    put(frame, {16'(request_number), 16'h4000}, 4);
    put(frame, 16'h4011, 2);
    put(frame, 16'h0000, 2);
    put(frame, HOST_IP, 4);
    put(frame, ip, 4);
    checksum = ip_checksum(frame);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    put(frame, HOST_PORT, 2);
    put(frame, UDP_PORT, 2);
    put(frame, 64'(8 + payload), 2);
    put(frame, 16'h0000, 2);
    put(frame, request_number, 2);
    put(frame, 64'(operations.size()), 2);
    foreach (operations[i]) put(frame, operations[i], 8);
    request_sent[int'(request_number)] = $realtime;
    send_frame(frame, wait_sent, bad_fcs);
  endtask

  task automatic send_arp(input logic [31:0] target_ip);
    bytes_t frame;
    put(frame, 48'hFFFF_FFFF_FFFF, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 64'h0806_0001_0800_0604, 8);
    put(frame, 16'h0001, 2);
    put(frame, HOST_MAC, 6);
    put(frame, HOST_IP, 4);
    put(frame, 48'h0, 6);
    put(frame, target_ip, 4);
    send_frame(frame);
  endtask

  // Frames are sorted as they arrive. A register reply is filed under its request_number number
  // after its headers have been checked. An ARP reply is counted.
  int arp_replies = 0;

  always @(negedge txc) begin
    frame_t frame;
    int ip_total;
    if (tx_frames.size() > 0) begin
      frame = tx_frames.pop_front();
      if (frame.data.size() < 14 || get(frame.data, 0, 6) != HOST_MAC ||
          get(frame.data, 6, 6) != OWN_MAC)
        tb_error($sformatf("frame from %0.1f ns: Ethernet addresses", frame.start));
      else if (get(frame.data, 12, 2) == 16'h0806)
        arp_replies++;
      else if (get(frame.data, 12, 2) != 16'h0800 || frame.data.size() < 46)
        tb_error($sformatf("frame from %0.1f ns: EtherType or length", frame.start));
      else begin
        ip_total = int'(get(frame.data, 16, 2));
        if (frame.data[14] != 8'h45 || frame.data[23] != 8'h11 || ip_checksum(frame.data) != 16'h0)
          tb_error($sformatf("frame from %0.1f ns: IPv4 header", frame.start));
        else if (get(frame.data, 26, 4) != OWN_IP || get(frame.data, 30, 4) != HOST_IP ||
                 get(frame.data, 34, 2) != UDP_PORT || get(frame.data, 36, 2) != HOST_PORT)
          tb_error($sformatf("frame from %0.1f ns: IP addresses or UDP ports", frame.start));
        else if (int'(get(frame.data, 38, 2)) != ip_total - 20 || 14 + ip_total > frame.data.size())
          tb_error($sformatf("frame from %0.1f ns: UDP length %0d, IP length %0d", frame.start,
                             get(frame.data, 38, 2), ip_total));
        else begin
          frame.data = frame.data[42:14 + ip_total - 1];
          if (replies.exists(int'(get(frame.data, 0, 2))))
            tb_error($sformatf("second reply to request %04h", get(frame.data, 0, 2)));
          replies[int'(get(frame.data, 0, 2))] = frame;
        end
      end
    end
  end

  localparam real REPLY_TIMEOUT_NS = 400000.0;

  task automatic wait_payload(input logic [15:0] request_number, output bytes_t payload,
                              output bit received, input real timeout_ns = 400000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!replies.exists(int'(request_number)) && $realtime < limit)
      @(posedge txc);
    received = replies.exists(int'(request_number));
    if (received) begin
      payload = replies[int'(request_number)].data;
      replies.delete(int'(request_number));
    end
  endtask

  // Waits for the reply to a request and returns its operations and readout words. A
  // missing reply is an error after the time given.
  task automatic wait_reply(input logic [15:0] request_number, output logic [63:0] results [$],
                            output logic [35:0] words [$], output bit received,
                            input real timeout_ns = 400000.0);
    realtime limit;
    bytes_t payload;
    int count;
    int at;
    results = {};
    words = {};
    wait_payload(request_number, payload, received, timeout_ns);
    if (!received)
      return;
    count = int'(get(payload, 2, 2));
    if (payload.size() < 4 + 8 * count) begin
      tb_error($sformatf("reply %04h: %0d payload bytes for %0d operations", request_number,
                         payload.size(), count));
      return;
    end
    for (int i = 0; i < count; i++)
      results.push_back(get(payload, 4 + 8 * i, 8));
    for (at = 4 + 8 * count; at + 5 <= payload.size(); at += 5)
      words.push_back({payload[at][3:0], 32'(get(payload, at + 1, 4))});
    if (at != payload.size())
      tb_error($sformatf("reply %04h: %0d bytes after the readout words", request_number,
                         payload.size() - at));
  endtask

  // A request that the host side must see answered ends the run when its reply does not
  // come, because every later access would wait out its own time-out as well.
  task automatic stop_no_reply(input string what, input logic [15:0] request_number);
    tb_error($sformatf("no reply to %s %04h in %0.0f ns, run stopped", what, request_number,
                       REPLY_TIMEOUT_NS));
    $display("TB FAIL no reply from the host port");
    $fatal(1, "no reply from the host port");
  endtask

  // One request, its reply, and a check that every operation is echoed.
  task automatic transact(input logic [63:0] operations [$], output logic [63:0] results [$],
                          output logic [35:0] words [$]);
    logic [15:0] request_number;
    bit received;
    send_request(operations, request_number);
    wait_reply(request_number, results, words, received, REPLY_TIMEOUT_NS);
    if (!received)
      stop_no_reply("request", request_number);
    if (results.size() != operations.size())
      tb_error($sformatf("reply %04h has %0d operations, %0d sent", request_number, results.size(),
                         operations.size()));
    foreach (results[i])
      if (i < operations.size() &&
          (results[i][63:56] != operations[i][63:56] || results[i][47:32] !=
           (operations[i][63:56] == 8'h10 ? results[i][47:32] : operations[i][47:32])))
        tb_error($sformatf("reply %04h operation %0d: %016h for %016h", request_number, i, results[i],
                           operations[i]));
  endtask

  // Writes in requests of up to 64 operations, two requests in the port at a time.
  task automatic write_all(input logic [31:0] addresses [$], input logic [31:0] values [$]);
    logic [63:0] operations [$];
    logic [63:0] results [$];
    logic [35:0] words [$];
    logic [15:0] outstanding [$];
    logic [15:0] request_number;
    bit received;
    int first;
    first = 0;
    while (first < addresses.size() || outstanding.size() > 0) begin
      if (first < addresses.size() && outstanding.size() < 2) begin
        operations = {};
        for (int i = first; i < addresses.size() && i < first + MAX_OPERATIONS; i++)
          operations.push_back({8'h02, 8'h00, addresses[i][15:0], values[i]});
        send_request(operations, request_number);
        outstanding.push_back(request_number);
        first += operations.size();
        continue;
      end
      wait_reply(outstanding[0], results, words, received, REPLY_TIMEOUT_NS);
      if (!received)
        stop_no_reply("configuration request", outstanding[0]);
      foreach (results[i])
        if (results[i][55:48] != 8'h00)
          tb_error($sformatf("configuration write %04h = %08h: status %02h", results[i][47:32],
                             results[i][31:0], results[i][55:48]));
      void'(outstanding.pop_front());
    end
  endtask

endmodule
