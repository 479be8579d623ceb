// Local-to-global converter pair: two links share one copy of the module and segment tables.
module l2g_converter
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic [1:0]   rst,           // one a link

  input  link_word_t   in_word     [2],
  input  logic         in_valid    [2],
  output logic         in_ready    [2],

  output global_word_t out_word    [2],
  output logic         out_valid   [2],
  input  logic         out_ready   [2],

  output logic         range_error [2],   // one-cycle pulse: hit dropped, module not in use
  output logic         masked      [2],   // one-cycle pulse: hit dropped by the module mask
  output logic         header_seen [2],   // a header entered stage 1 a cycle earlier
  output logic [EVENT_BITS-1:0] header_event [2],

  input  logic [1:0]   strip_split [NUM_LAYERS],   // superstrips a chip bin, 2^n
  input  logic [1:0]   interleave  [NUM_LAYERS],   // bins sharing strips by their low bits, 2^n

  // module mask, from module_mask
  input  logic [1:0]   mask_mode,
  input  logic [EVENT_BITS-1:0] mask_switch_event,
  input  logic         mask_hold,
  input  logic [1:0]   mask_write_enable,   // bit 0 before rows, bit 1 after rows
  input  logic [3:0]   mask_write_row,
  input  logic [15:0]  mask_write_data,

  // table port, shared by both pairs
  input  logic         tbl_rst,
  input  logic         tbl_we,        // strobe
  input  logic         tbl_re,        // strobe
  input  logic         tbl_segment,   // 0 module table (addr[7:0]), 1 segment table (addr[10:0])
  input  logic [10:0]  tbl_addr,
  input  logic [53:0]  tbl_wdata,
  output logic [53:0]  tbl_rdata      // from four cycles after tbl_re until the next read
);

  // The pipeline never stalls. A word is accepted only while the output FIFO has room for
  // it and for every word already in flight, so out_ready reaches no pipeline register.
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_BITS  = $bits(global_word_t);

  // mask modes, as module_mask sets them
  localparam logic [1:0] MASK_OFF   = 2'd0;
  localparam logic [1:0] MASK_SPLIT = 2'd2;   // events from the switch event on take the after rows
  localparam logic [1:0] MASK_AFTER = 2'd3;

  // HOST ACCESS
  // Port A of both tables serves the first link of the pair and the host. An access holds
  // that link for one cycle (host_hold), which leaves its stage 1 empty in the next cycle,
  // and takes port A in that cycle (host_take). The access registers are reloaded by every strobe,
  // so strobes must be at least two cycles apart.
  logic        host_hold, host_take, host_write, host_read, host_capture;
  logic        host_segment, capture_segment;
  logic [10:0] host_addr;
  logic [53:0] host_wdata;

  always_ff @(posedge clk) begin
    host_hold       <= tbl_we || tbl_re;
    host_take       <= host_hold;
    host_capture    <= host_take && host_read;
    capture_segment <= host_segment;
    if (tbl_we || tbl_re) begin
      host_write   <= tbl_we;
      host_read    <= tbl_re;
      host_segment <= tbl_segment;
      host_addr    <= tbl_addr;
      host_wdata   <= tbl_wdata;
    end
    if (tbl_rst) begin
      host_hold    <= 1'b0;
      host_take    <= 1'b0;
      host_capture <= 1'b0;
    end
  end

  // TABLES
  // A host write shares port A with the first link, so the second link on port B can read
  // the written entry in the same cycle and gets undefined data for it. Marking the collision
  // as free keeps each table in one set of blocks, because Yosys otherwise replicates a
  // table to give port B old data.
  (* ram_style = "block", no_rw_check *) logic [53:0] segment_table [2048];
  (* ram_style = "block", no_rw_check *) logic [35:0] module_table  [256];

  logic [1:0][10:0] lookup_segment;    // {module, chip} of the word in stage 1
  logic [1:0][53:0] segment_q;
  logic [1:0][35:0] module_q;
  logic [10:0] segment_address_a;
  logic [7:0]  module_address_a;

  assign segment_address_a = host_take ? host_addr : lookup_segment[0];
  assign module_address_a  = host_take ? host_addr[7:0] : lookup_segment[0][10:3];

  always_ff @(posedge clk) begin
    if (host_take && host_write && host_segment)
      segment_table[segment_address_a] <= host_wdata;
    segment_q[0] <= segment_table[segment_address_a];
  end

  always_ff @(posedge clk)
    segment_q[1] <= segment_table[lookup_segment[1]];

  always_ff @(posedge clk) begin
    if (host_take && host_write && !host_segment)
      module_table[module_address_a] <= host_wdata[35:0];
    module_q[0] <= module_table[module_address_a];
  end

  always_ff @(posedge clk)
    module_q[1] <= module_table[lookup_segment[1][10:3]];

  always_ff @(posedge clk)
    if (host_capture)
      tbl_rdata <= capture_segment ? segment_q[0] : {18'b0, module_q[0]};

  // SPLIT REGISTERS
  // Local copy, because the layer registers sit in the register block across the die. The
  // group shift is summed here, off the hit path.
  logic [3:0] shift_near [NUM_LAYERS];        // 8 - STRIP_SPLIT + INTERLEAVE
  logic [1:0] interleave_near [NUM_LAYERS];

  always_ff @(posedge clk)
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      shift_near[layer]      <= 4'd8 - {2'b0, strip_split[layer]} + {2'b0, interleave[layer]};
      interleave_near[layer] <= interleave[layer];
    end

  // MASK COPY
  // The mask state is placed away from both pairs, so each pair takes its own registered
  // copy of it.
  logic [1:0]  mask_mode_near;
  logic [EVENT_BITS-1:0] mask_switch_near;
  logic        mask_hold_near;
  logic [1:0]  mask_write_near;
  logic [3:0]  mask_row_near;
  logic [15:0] mask_data_near;

  always_ff @(posedge clk) begin
    mask_mode_near   <= mask_mode;
    mask_switch_near <= mask_switch_event;
    mask_hold_near   <= mask_hold;
    mask_write_near  <= mask_write_enable;
    mask_row_near    <= mask_write_row;
    mask_data_near   <= mask_write_data;
  end

  // LINKS
  for (genvar side = 0; side < 2; side++) begin : g_link
    logic hold;

    assign hold = side == 0 && host_hold || mask_hold_near;

    // STAGE 1: INPUT REGISTER
    logic        s1_valid;
    link_kind_t  s1_kind;
    logic [23:0] s1_word;
    logic [EVENT_BITS-1:0] current_event;
    logic [EVENT_BITS-1:0] s1_event;

    always_ff @(posedge clk) begin
      s1_valid <= in_valid[side] && in_ready[side];
      s1_kind  <= in_word[side].kind;
      s1_word  <= in_word[side].word;
      if (in_valid[side] && in_ready[side] && in_word[side].kind == LK_HEADER) begin
        current_event <= in_word[side].word[EVENT_BITS-1:0];
        s1_event      <= in_word[side].word[EVENT_BITS-1:0];
      end else begin
        s1_event      <= current_event;
      end
      if (rst[side]) begin
        s1_valid      <= 1'b0;
        current_event <= '0;
      end
    end

    assign lookup_segment[side] = s1_word[23:13];

    always_ff @(posedge clk) begin
      header_seen[side]  <= s1_valid && s1_kind == LK_HEADER;
      header_event[side] <= s1_event;
      if (rst[side])
        header_seen[side] <= 1'b0;
    end

    // MASK ROWS
    // Row r holds the bits of modules 16r to 16r+15. The 256:1 pick runs over stages 1 to 3:
    // the row at stage 1, the bit at stage 2 and the choice of set at stage 3. The set is
    // chosen from the same cycle's copy of the mode and switch event as the rows were read.
    (* ram_style = "distributed" *) logic [15:0] before_rows [16];
    (* ram_style = "distributed" *) logic [15:0] after_rows  [16];

    always_ff @(posedge clk) begin
      if (mask_write_near[0])
        before_rows[mask_row_near] <= mask_data_near;
      if (mask_write_near[1])
        after_rows[mask_row_near] <= mask_data_near;
    end

    logic [EVENT_BITS-1:0] s1_lead;
    assign s1_lead = s1_event - mask_switch_near;

    // STAGE 2: TABLE READ
    logic        s2_valid;
    link_kind_t  s2_kind;
    logic [EVENT_BITS-1:0] s2_event;
    logic [2:0]  s2_chip;
    logic [7:0]  s2_strip;
    logic [4:0]  s2_zseg;
    logic [15:0] s2_before_row, s2_after_row;
    logic [3:0]  s2_column;
    logic        s2_mask_on, s2_use_after;

    always_ff @(posedge clk) begin
      s2_before_row <= before_rows[s1_word[23:20]];
      s2_after_row  <= after_rows[s1_word[23:20]];
      s2_column     <= s1_word[19:16];
      s2_mask_on    <= s1_kind == LK_HIT && mask_mode_near != MASK_OFF;
      s2_use_after  <= mask_mode_near == MASK_AFTER
                       || mask_mode_near == MASK_SPLIT && !s1_lead[EVENT_BITS-1];
    end

    always_ff @(posedge clk) begin
      s2_valid <= s1_valid;
      s2_kind  <= s1_kind;
      s2_event <= s1_event;
      s2_chip  <= s1_word[15:13];
      s2_strip <= s1_word[12:5];
      s2_zseg  <= s1_word[4:0];
      if (rst[side])
        s2_valid <= 1'b0;
    end

    // STAGE 3: TABLE REGISTER
    logic        s3_valid;
    link_kind_t  s3_kind;
    logic [EVENT_BITS-1:0] s3_event;
    logic [2:0]  s3_chip;
    logic [7:0]  s3_strip;
    logic [4:0]  s3_zseg;
    logic [17:0] s3_phi_base;
    logic signed [11:0] s3_phi_step;
    logic [13:0] s3_r_base;
    logic signed [9:0]  s3_r_step;
    logic [12:0] s3_z_base;
    logic [10:0] s3_z_step;
    logic [2:0]  s3_layer;
    logic [8:0]  s3_bin_base;
    logic [3:0]  s3_shift;
    logic [1:0]  s3_interleave;

    logic        s3_before_bit, s3_after_bit, s3_mask_on, s3_use_after;

    always_ff @(posedge clk) begin
      s3_before_bit <= s2_before_row[s2_column];
      s3_after_bit  <= s2_after_row[s2_column];
      s3_mask_on    <= s2_mask_on;
      s3_use_after  <= s2_use_after;
    end

    assign s3_shift      = s3_layer < 3'(NUM_LAYERS) ? shift_near[s3_layer] : 4'd8;
    assign s3_interleave = s3_layer < 3'(NUM_LAYERS) ? interleave_near[s3_layer] : 2'd0;


    always_ff @(posedge clk) begin
      s3_valid <= s2_valid;
      s3_kind  <= s2_kind;
      s3_event <= s2_event;
      s3_chip  <= s2_chip;
      s3_strip <= s2_strip;
      s3_zseg  <= s2_zseg;
      {s3_phi_base, s3_phi_step, s3_r_base, s3_r_step} <= segment_q[side];
      {s3_z_base, s3_z_step, s3_layer, s3_bin_base}    <= module_q[side];
      if (rst[side])
        s3_valid <= 1'b0;
    end

    // STAGE 4: MULTIPLY
    logic        s4_valid;
    link_kind_t  s4_kind;
    logic [EVENT_BITS-1:0] s4_event;
    logic [17:0] s4_phi_base;
    logic [13:0] s4_r_base;
    logic [12:0] s4_z_base;
    logic [2:0]  s4_layer;
    logic [8:0]  s4_bin_base;
    logic [5:0]  s4_group;          // interleave group within the module
    logic [1:0]  s4_interleave;
    logic [2:0]  s4_low;            // strip bits that pick the bin of the group
    logic signed [20:0] s4_phi_product;
    logic signed [18:0] s4_r_product;
    logic [15:0] s4_z_product;
    logic        s4_masked;

    always_ff @(posedge clk)
      s4_masked <= s3_mask_on && (s3_use_after ? s3_after_bit : s3_before_bit);

    always_ff @(posedge clk) begin
      s4_valid       <= s3_valid;
      s4_kind        <= s3_kind;
      s4_event       <= s3_event;
      s4_phi_base    <= s3_phi_base;
      s4_r_base      <= s3_r_base;
      s4_z_base      <= s3_z_base;
      s4_layer       <= s3_layer;
      s4_bin_base    <= s3_bin_base;
      s4_group       <= 6'({s3_chip, s3_strip} >> s3_shift);
      s4_interleave  <= s3_interleave;
      s4_low         <= s3_strip[2:0] & ~(3'b111 << s3_interleave);
      s4_phi_product <= $signed({1'b0, s3_strip}) * s3_phi_step;
      s4_r_product   <= $signed({1'b0, s3_strip}) * s3_r_step;
      s4_z_product   <= s3_zseg * s3_z_step;
      if (rst[side])
        s4_valid <= 1'b0;
    end

    // STAGE 5: ROUND AND ADD
    logic signed [20:0] phi_rounded;
    logic signed [18:0] r_rounded;
    logic [15:0] z_rounded;
    logic        s4_hit, s4_unused;
    logic [8:0]  s4_part;

    assign phi_rounded = (s4_phi_product + 21'sd32) >>> 6;
    assign r_rounded   = (s4_r_product + 19'sd32) >>> 6;
    assign z_rounded   = (s4_z_product + 16'd8) >> 4;
    assign s4_hit      = s4_kind == LK_HIT;
    assign s4_unused   = s4_hit && s4_layer[2:1] == 2'b11;
    assign s4_part     = ({3'b0, s4_group} << s4_interleave) | {6'b0, s4_low};

    // Stage 5 is the output FIFO's write port, so its word is not registered again.
    logic         s5_valid;
    global_word_t s5_word;

    always_comb begin
      s5_valid             = !rst[side] && s4_valid && !s4_unused && !s4_masked;
      s5_word.kind         = s4_kind;
      s5_word.event_number = s4_event;
      s5_word.layer        = s4_hit ? s4_layer : 3'd0;
      s5_word.bin          = s4_hit ? s4_bin_base + s4_part : 9'd0;
      s5_word.phi          = s4_hit ? s4_phi_base + phi_rounded[17:0] : 18'd0;
      s5_word.r            = s4_hit ? s4_r_base + r_rounded[13:0] : 14'd0;
      s5_word.z            = s4_hit ? s4_z_base + z_rounded[12:0] : 13'd0;
    end

    always_ff @(posedge clk) begin
      range_error[side] <= s4_valid && s4_unused && !s4_masked;
      masked[side]      <= s4_valid && s4_masked;
      if (rst[side]) begin
        range_error[side] <= 1'b0;
        masked[side]      <= 1'b0;
      end
    end

    // OUTPUT FIFO
    logic [FIFO_BITS-1:0] fifo_mem [FIFO_DEPTH];
    logic [3:0] write_pointer, read_pointer;
    logic [4:0] fifo_count;
    logic       fifo_filled;       // fifo_count != 0, as a register
    logic [4:0] reserved;          // words in flight plus words in the FIFO
    logic       pop, popped;

    always_ff @(posedge clk)
      if (s5_valid)
        fifo_mem[write_pointer] <= s5_word;

    assign out_word[side]  = fifo_mem[read_pointer];
    assign out_valid[side] = !rst[side] && fifo_filled;
    assign pop             = out_valid[side] && out_ready[side];

    always_ff @(posedge clk) begin
      if (s5_valid)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      fifo_count  <= fifo_count + 5'(s5_valid) - 5'(pop);
      fifo_filled <= s5_valid || fifo_count > 5'd1 || (fifo_filled && !pop);
      if (rst[side]) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        fifo_count    <= '0;
        fifo_filled   <= 1'b0;
      end
    end

    // CREDIT
    // A dropped hit returns its credit one cycle after stage 4 (range_error or masked), a
    // delivered word one cycle after its pop. Both come from far away, the multipliers and
    // the router, so they are registered before the count. The credit is only returned late,
    // which can never overfill the FIFO.
    always_ff @(posedge clk) begin
      popped   <= pop;
      reserved <= reserved + 5'(in_valid[side] && in_ready[side]) - 5'(popped)
                - 5'(range_error[side] || masked[side]);
      if (rst[side]) begin
        popped   <= 1'b0;
        reserved <= '0;
      end
    end

    assign in_ready[side] = !rst[side] && !hold && reserved < 5'(FIFO_DEPTH);
  end

endmodule
