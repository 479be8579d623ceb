// Transmit frame builder in eth_clk: ARP and register replies with checksum and FCS.
module eth_tx_frame #(
  parameter logic [47:0] OWN_MAC = 48'h02_4A_52_4F_49_00,
  parameter logic [31:0] OWN_IP  = 32'h0A_00_00_02
) (
  input  logic        clk,
  input  logic        rst,

  // ARP REPLY
  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_take,

  // REGISTER REPLY
  input  logic        reply_valid,
  input  eth_pkg::request_header_t reply,
  input  logic [8:0]  reply_burst_words,
  output logic        reply_done,
  output logic        result_read,
  output logic [8:0]  result_address,
  input  logic [35:0] result_data,      // two cycles after result_address

  // BYTE STREAM
  output logic        tx_en,
  output logic [7:0]  tx_data
);
  import eth_pkg::*;

  localparam int HEADER_BYTES = 50;
  localparam logic [19:0] IP_CONSTANT_SUM = 20'h4500 + 20'h4011 + OWN_IP[31:16] + OWN_IP[15:0];

  typedef enum logic [3:0] {IDLE, PREPARE, PREAMBLE, HEADER, PAYLOAD, BURST, PAD, FCS, GAP} state_t;
  state_t state;

  typedef enum logic [1:0] {BYTE_IDLE, BYTE_PREAMBLE, BYTE_DATA, BYTE_FCS} byte_kind_t;
  byte_kind_t kind;
  logic [7:0] byte_value;

  logic [8*HEADER_BYTES-1:0] header;
  logic [5:0]  header_left;
  logic [9:0]  payload_left;
  logic [8:0]  burst_left;
  logic [2:0]  burst_phase;
  logic [4:0]  pad_left;
  logic [3:0]  step;
  logic [1:0]  phase;
  logic [31:0] word;
  logic        header_last, payload_last, burst_last_word;
  state_t      after_header, after_payload, after_burst;
  logic [15:0] ip_id;
  logic        sending_reply;

  // LENGTHS AND CHECKSUM
  logic [10:0] payload_bytes, payload_bytes_q;
  logic [4:0]  pad_bytes;
  logic [15:0] ip_total, udp_length, checksum;
  logic [19:0] sum_a, sum_b, sum;
  logic [16:0] fold;

  // A burst adds five bytes a word, {4'h0, bits 35..32} first.
  assign result_read   = sending_reply && (state == HEADER || state == PAYLOAD || state == BURST);
  assign payload_bytes = reply.error ? 11'd8 : 11'd4 + {1'b0, reply.count[6:0], 3'b000}
                         + {reply_burst_words, 2'b00} + 11'(reply_burst_words);
  assign checksum      = ~(fold[15:0] + fold[16]);

  // The payload length is registered in every cycle. The master holds the reply and its
  // word count while reply_valid is high, so the copy is right from the first PREPARE cycle.
  always_ff @(posedge clk) payload_bytes_q <= payload_bytes;

  // PART ENDS
  // The end of each part and the state after it are registered in every cycle. A length
  // stays put while the parts before it are sent, and a count that steps each cycle is
  // compared at 2, because no part that counts that way is ever 1 long.
  always_ff @(posedge clk) begin
    header_last     <= header_left == 6'd2;
    payload_last    <= payload_left == 10'd2;
    burst_last_word <= burst_left == 9'd1;
    after_burst     <= pad_left != 0 ? PAD : FCS;
    after_payload   <= burst_left != 0 ? BURST : pad_left != 0 ? PAD : FCS;
    after_header    <= payload_left != 0 ? PAYLOAD : burst_left != 0 ? BURST :
                       pad_left != 0 ? PAD : FCS;
  end

  // HEADER REGISTER
  // Loaded and shifted under single registered controls, because it is 400 bits wide.
  logic header_load, header_arp, header_shift;

  always_ff @(posedge clk) begin
    if (header_load)
      header <= header_arp
        ? {arp_mac, OWN_MAC, ETHERTYPE_ARP, 64'h0001_0800_0604_0002, OWN_MAC, OWN_IP,
           arp_mac, arp_ip, 64'h0}
        : {reply.mac, OWN_MAC, ETHERTYPE_IPV4, 16'h4500, ip_total, ip_id, 16'h0000, 16'h4011,
           checksum, OWN_IP, reply.ip, HOST_UDP_PORT, reply.port, udp_length, 16'h0000,
           reply.sequence_number, reply.error ? 16'h0000 : reply.count, ERROR_REPLY_FLAGS,
           8'h00, reply.count};
    else if (header_shift)
      header <= header << 8;
  end

  // STATE FLAGS
  // The part loads in IDLE and the checksum steps in PREPARE take their own flags, which
  // follow the state register, so that those loads do not wait on a decode of the state.
  logic in_idle, in_prepare;

  always_ff @(posedge clk) begin
    in_idle    <= rst || (in_idle && !arp_valid && !reply_valid) ||
                  (state == GAP && step == 4'(GAP_BYTES - 1)) || 4'(state) > 4'(GAP);
    in_prepare <= !rst && ((in_idle && !arp_valid && reply_valid) || (in_prepare && step < 4'd4));
  end

`ifndef SYNTHESIS
  logic flags_started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      flags_started <= 1'b1;
    else if (flags_started && (in_idle != (state == IDLE) || in_prepare != (state == PREPARE)))
      $error("eth_tx_frame: state flags out of step with the state");
  end
`endif

  // FRAME SEQUENCE
  always_ff @(posedge clk) begin
    arp_take    <= 1'b0;
    reply_done  <= 1'b0;
    header_load <= 1'b0;
    if (rst) begin
      state        <= IDLE;
      kind         <= BYTE_IDLE;
      ip_id        <= '0;
      header_shift <= 1'b0;
    end else begin
      kind       <= BYTE_IDLE;
      byte_value <= 8'h00;
      step       <= step + 1'b1;
      // The part lengths of an ARP reply are loaded in every idle cycle, whatever comes
      // next, so that their loads depend on the idle flag alone. PREPARE overwrites them
      // for a register reply.
      if (in_idle) begin
        step           <= '0;
        sending_reply  <= !arp_valid;
        header_left    <= 6'd42;
        payload_left   <= '0;
        burst_left     <= '0;
        pad_left       <= 5'd18;
        result_address <= '0;
        if (arp_valid) begin
          arp_take    <= 1'b1;
          header_load <= 1'b1;
          header_arp  <= 1'b1;
          state       <= PREAMBLE;
        end else if (reply_valid) begin
          state <= PREPARE;
        end

      // The header checksum is added up in four cycles before the preamble starts.
      end else if (in_prepare) begin
        case (step)
          4'd0: begin
            ip_total     <= 16'd28 + payload_bytes_q;
            udp_length   <= 16'd8 + payload_bytes_q;
            pad_bytes    <= payload_bytes_q < 11'd18 ? 5'(11'd18 - payload_bytes_q) : 5'd0;
            header_left  <= reply.error ? 6'd50 : 6'd46;
            payload_left <= reply.error ? 10'd0 : {reply.count[6:0], 3'b000};
            burst_left   <= reply.error ? 9'd0 : reply_burst_words;
          end
          4'd1: begin
            sum_a <= IP_CONSTANT_SUM + ip_total + ip_id;
            sum_b <= reply.ip[31:16] + reply.ip[15:0];
            pad_left <= pad_bytes;
          end
          4'd2: sum  <= sum_a + sum_b;
          4'd3: begin
            fold        <= sum[15:0] + sum[19:16];
            header_load <= 1'b1;
            header_arp  <= 1'b0;
          end
          default: begin
            ip_id <= ip_id + 1'b1;
            step  <= '0;
            state <= PREAMBLE;
          end
        endcase
      end else begin
        case (state)
          PREAMBLE: begin
            kind       <= BYTE_PREAMBLE;
            byte_value <= step == 4'd7 ? 8'hD5 : 8'h55;
            if (step == 4'd7) begin
              header_shift <= 1'b1;
              state        <= HEADER;
            end
          end

          HEADER: begin
            kind        <= BYTE_DATA;
            byte_value  <= header[8*HEADER_BYTES-1 -: 8];
            header_left <= header_left - 1'b1;
            phase       <= '0;
            step        <= '0;
            if (header_last) begin
              header_shift <= 1'b0;
              burst_phase  <= '0;
              state        <= after_header;
            end
          end

          // The address moves on with the first byte of each word, which leaves four cycles
          // for the read of the next one.
          PAYLOAD: begin
            kind         <= BYTE_DATA;
            step         <= '0;
            phase        <= phase + 1'b1;
            payload_left <= payload_left - 1'b1;
            if (phase == 2'd0) begin
              byte_value     <= result_data[31:24];
              word           <= {result_data[23:0], 8'h00};
              result_address <= result_address + 1'b1;
            end else begin
              byte_value <= word[31:24];
              word       <= word << 8;
            end
            if (payload_last) state <= after_payload;
          end

          BURST: begin
            kind        <= BYTE_DATA;
            step        <= '0;
            burst_phase <= burst_phase == 3'd4 ? 3'd0 : burst_phase + 1'b1;
            if (burst_phase == 3'd0) begin
              byte_value     <= {4'h0, result_data[35:32]};
              word           <= result_data[31:0];
              result_address <= result_address + 1'b1;
            end else begin
              byte_value <= word[31:24];
              word       <= word << 8;
            end
            if (burst_phase == 3'd4) begin
              burst_left <= burst_left - 1'b1;
              if (burst_last_word) state <= after_burst;
            end
          end

          PAD: begin
            kind     <= BYTE_DATA;
            pad_left <= pad_left - 1'b1;
            if (pad_left == 5'd1) state <= FCS;
            step <= '0;
          end

          FCS: begin
            kind <= BYTE_FCS;
            if (step == 4'd3) begin
              reply_done <= sending_reply;
              step       <= '0;
              state      <= GAP;
            end
          end

          GAP: if (step == 4'(GAP_BYTES - 1)) state <= IDLE;
          default: state <= IDLE;
        endcase
      end
    end
  end

  // CRC AND OUTPUT
  logic [31:0] crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_en <= 1'b0;
    end else begin
      tx_en   <= kind != BYTE_IDLE;
      tx_data <= byte_value;
      case (kind)
        BYTE_PREAMBLE: crc <= '1;
        BYTE_DATA:     crc <= crc32_byte(crc, byte_value);
        BYTE_FCS: begin
          tx_data <= ~crc[7:0];
          crc     <= {8'h00, crc[31:8]};
        end
        default: ;
      endcase
    end
  end

endmodule
