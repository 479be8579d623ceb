// Receive frame checks in eth_clk: addresses, ARP, IPv4 and UDP, and the request queue.
module eth_rx_frame #(
  parameter logic [47:0] OWN_MAC = 48'h02_4A_52_4F_49_00,
  parameter logic [31:0] OWN_IP  = 32'h0A_00_00_02
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [10:0] in_word,          // {first, last, good, byte}
  input  logic        in_valid,

  // REQUEST RAM WRITE PORT
  output logic        ram_write,
  output logic [7:0]  ram_address,      // {slot, word}
  output logic [31:0] ram_data,

  // REQUEST QUEUE
  output logic        request_valid,
  output logic        request_slot,
  output eth_pkg::request_header_t request,
  input  logic        request_take,
  input  logic        slot_release,
  input  logic        release_slot,

  // ARP
  output logic        arp_valid,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic        arp_take,

  // EVENTS
  output logic        frame_good,
  output logic        frame_bad,        // bad FCS, receive error or shorter than 64 bytes
  output logic        frame_dropped,
  output logic        request_dropped
);
  import eth_pkg::*;

  localparam int HEADER_BYTES = 46;     // Ethernet, IPv4, UDP, sequence number and count
  localparam int OPS_START    = HEADER_BYTES;
  localparam int OPS_BYTES    = 8 * MAX_OPS;

  // INPUT STAGE
  logic        in_frame;
  logic [11:0] received;                // bytes of the frame before this one, sticky at 2048
  logic [11:0] position;
  logic        first_in;

  assign first_in = in_word[10];
  assign position = first_in ? 12'd0 : received;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      received <= '0;
    end else if (in_valid) begin
      if (first_in)        in_frame <= 1'b1;
      else if (in_word[9]) in_frame <= 1'b0;
      if ((first_in || in_frame) && !position[11]) received <= position + 1'b1;
    end
  end

  logic        valid1;
  logic [10:0] word1;
  logic [11:0] position1;

  always_ff @(posedge clk) begin
    valid1    <= in_valid && (first_in || in_frame) && !rst;
    word1     <= in_word;
    position1 <= position;
  end

  // POSITION FLAGS
  // Every range of byte positions is decoded one stage ahead, so that no comparison sits
  // in front of the header and RAM write enables.
  logic        accept, first, last, good;
  logic [7:0]  data;
  logic [11:0] position2;
  logic        in_header, in_ip_header, in_ops, at_slot_choice, odd;

  always_ff @(posedge clk) begin
    accept         <= valid1;
    {first, last, good, data} <= word1;
    position2      <= position1;
    odd            <= position1[0];
    in_header      <= position1 < 12'(HEADER_BYTES);
    in_ip_header   <= position1 >= 12'd14 && position1 <= 12'd33;
    in_ops         <= position1 >= 12'(OPS_START) && position1 < 12'(OPS_START + OPS_BYTES);
    at_slot_choice <= position1 == 12'd8;
  end

  // HEADER CAPTURE
  // Byte k of the frame ends at header[8*(HEADER_BYTES-1-k) +: 8] once the header is in.
  logic [8*HEADER_BYTES-1:0] header;
  logic [7:0] hb [HEADER_BYTES];

  always_ff @(posedge clk)
    if (accept && in_header) header <= {header[8*HEADER_BYTES-9:0], data};

  for (genvar k = 0; k < HEADER_BYTES; k++) begin : g_byte
    assign hb[k] = header[8*(HEADER_BYTES-1-k) +: 8];
  end

  // IPV4 HEADER CHECKSUM
  logic [19:0] ip_sum;
  logic [16:0] ip_fold;
  logic        ip_sum_ok;

  always_ff @(posedge clk) begin
    if (accept && first)
      ip_sum <= '0;
    else if (accept && in_ip_header)
      ip_sum <= ip_sum + (odd ? {12'h000, data} : {4'h0, data, 8'h00});
    ip_fold   <= ip_sum[15:0] + ip_sum[19:16];
    ip_sum_ok <= ip_fold[15:0] + ip_fold[16] == 16'hFFFF;
  end

  // FIELD CHECKS
  // Registered every cycle from the captured header. The header is complete at least
  // 18 bytes before the last byte of a frame, so the results are settled by then.
  logic [47:0] destination;
  logic [15:0] ethertype, ip_total, udp_length, op_count;
  logic        destination_ok, arp_ok, udp_ok, lengths_ok, count_ok;
  logic [16:0] ip_need;
  logic [19:0] udp_need;

  assign destination = {hb[0], hb[1], hb[2], hb[3], hb[4], hb[5]};
  assign ethertype   = {hb[12], hb[13]};
  assign ip_total    = {hb[16], hb[17]};
  assign udp_length  = {hb[38], hb[39]};
  assign op_count    = {hb[44], hb[45]};

  always_ff @(posedge clk) begin
    destination_ok <= destination == OWN_MAC || destination == 48'hFFFF_FFFF_FFFF;
    arp_ok <= ethertype == ETHERTYPE_ARP
           && {hb[14], hb[15], hb[16], hb[17], hb[18], hb[19], hb[20], hb[21]} == 64'h0001_0800_0604_0001
           && {hb[38], hb[39], hb[40], hb[41]} == OWN_IP;
    udp_ok <= ethertype == ETHERTYPE_IPV4 && hb[14] == 8'h45
           && hb[20][5:0] == 6'd0 && hb[21] == 8'h00 && hb[23] == 8'h11
           && {hb[30], hb[31], hb[32], hb[33]} == OWN_IP
           && {hb[36], hb[37]} == HOST_UDP_PORT;
    ip_need    <= ip_total + 17'd18;
    lengths_ok <= udp_length >= 16'd12 && {1'b0, ip_total} >= {1'b0, udp_length} + 17'd20;
    udp_need   <= 20'd12 + {1'b0, op_count, 3'b000};
    count_ok   <= op_count <= 16'(MAX_OPS) && {4'h0, udp_length} >= udp_need;
  end

  // OPERATIONS INTO THE REQUEST RAM
  logic [9:0]  op_offset;
  logic [23:0] word_shift;
  logic        fill_slot, fill_ok;

  always_ff @(posedge clk) begin
    ram_write <= 1'b0;
    if (accept) begin
      if (first) op_offset <= '0;
      if (in_ops) begin
        op_offset  <= op_offset + 1'b1;
        word_shift <= {word_shift[15:0], data};
        if (op_offset[1:0] == 2'd3) begin
          ram_write   <= fill_ok;
          ram_address <= {fill_slot, op_offset[8:2]};
          ram_data    <= {word_shift, data};
        end
      end
    end
  end

  // FRAME END
  // The length checks take one more stage, and the commit acts on registered flags only.
  logic        end_q, good_q, commit, frame_ok, long_enough, arp_frame, udp_frame;
  logic [11:0] length_q;

  always_ff @(posedge clk) begin
    end_q       <= accept && last;
    good_q      <= good;
    length_q    <= position2 + 1'b1;
    commit      <= end_q && !rst;
    frame_ok    <= good_q && length_q >= 12'(MIN_FRAME);
    long_enough <= {5'd0, length_q} >= ip_need;
    arp_frame   <= destination_ok && arp_ok;
    udp_frame   <= destination_ok && udp_ok && ip_sum_ok && lengths_ok;
  end

  // The held copies follow the header while nothing waits, so the commit needs no enable
  // on them.
  always_ff @(posedge clk) begin
    if (!arp_valid) begin
      arp_mac <= {hb[22], hb[23], hb[24], hb[25], hb[26], hb[27]};
      arp_ip  <= {hb[28], hb[29], hb[30], hb[31]};
    end
    if (!request_valid) begin
      request.mac             <= {hb[6], hb[7], hb[8], hb[9], hb[10], hb[11]};
      request.ip              <= {hb[26], hb[27], hb[28], hb[29]};
      request.port            <= {hb[34], hb[35]};
      request.sequence_number <= {hb[42], hb[43]};
      request.count           <= op_count;
      request.error           <= !count_ok;
    end
  end

  // QUEUE AND COMMIT
  // Two slots hold the request being executed and the one that waits behind it. The
  // frame's operations go to a free slot before its checks are known. The slot is chosen
  // at byte 8, well after the commit of the frame before it.
  logic [1:0] slot_busy;

  always_ff @(posedge clk) begin
    frame_good      <= 1'b0;
    frame_bad       <= 1'b0;
    frame_dropped   <= 1'b0;
    request_dropped <= 1'b0;
    if (rst) begin
      slot_busy     <= '0;
      request_valid <= 1'b0;
      arp_valid     <= 1'b0;
      fill_ok       <= 1'b0;
    end else begin
      if (accept && at_slot_choice) begin
        fill_slot <= slot_busy[0];
        fill_ok   <= !(&slot_busy);
      end
      if (request_take) request_valid <= 1'b0;
      if (arp_take)     arp_valid <= 1'b0;
      if (slot_release) slot_busy[release_slot] <= 1'b0;

      if (commit) begin
        if (!frame_ok) begin
          frame_bad <= 1'b1;
        end else begin
          frame_good <= 1'b1;
          if (arp_frame) begin
            if (!arp_valid) begin
              arp_valid <= 1'b1;
            end else begin
              frame_dropped <= 1'b1;
            end
          end else if (udp_frame && long_enough) begin
            if (fill_ok && !request_valid) begin
              request_valid        <= 1'b1;
              request_slot         <= fill_slot;
              slot_busy[fill_slot] <= 1'b1;
            end else begin
              request_dropped <= 1'b1;
            end
          end else begin
            frame_dropped <= 1'b1;
          end
        end
      end
    end
  end

endmodule
