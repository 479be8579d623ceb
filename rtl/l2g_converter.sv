// Local-to-global converter: module and segment tables, eight linear segments per module.
module l2g_converter
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  link_word_t   in_word,
  input  logic         in_valid,
  output logic         in_ready,

  output global_word_t out_word,
  output logic         out_valid,
  input  logic         out_ready,

  // table port, shared by all four converters
  input  logic         tbl_we,
  input  logic         tbl_segment,   // 0 module table (addr[7:0]), 1 segment table (addr[10:0])
  input  logic [10:0]  tbl_addr,
  input  logic [53:0]  tbl_wdata,
  output logic [53:0]  tbl_rdata,     // registered read of tbl_addr, two cycles after the address

  output logic         range_error    // one-cycle pulse: hit dropped, module not in use
);

  // The pipeline never stalls. A word is accepted only while the output FIFO has room for
  // it and for every word already in flight, so out_ready reaches no pipeline register.
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_BITS  = $bits(global_word_t);

  // TABLES
  // A host write and a hit read of the same entry in one cycle leave the hit's entry
  // undefined. Marking the collision as free keeps each table in one set of blocks,
  // because Yosys otherwise replicates a table to give the hit path old data.
  (* ram_style = "block", no_rw_check *) logic [53:0] segment_table [2048];
  (* ram_style = "block", no_rw_check *) logic [35:0] module_table  [256];

  logic [53:0] segment_host_q, segment_hit_q;
  logic [35:0] module_host_q,  module_hit_q;
  logic        tbl_segment_q;

  always_ff @(posedge clk) begin
    if (tbl_we && tbl_segment)
      segment_table[tbl_addr] <= tbl_wdata;
    segment_host_q <= segment_table[tbl_addr];
  end

  always_ff @(posedge clk) begin
    if (tbl_we && !tbl_segment)
      module_table[tbl_addr[7:0]] <= tbl_wdata[35:0];
    module_host_q <= module_table[tbl_addr[7:0]];
  end

  always_ff @(posedge clk) begin
    tbl_segment_q <= tbl_segment;
    tbl_rdata     <= tbl_segment_q ? segment_host_q : {18'b0, module_host_q};
  end

  // STAGE 1: INPUT REGISTER
  logic        s1_valid;
  link_kind_t  s1_kind;
  logic [23:0] s1_word;
  logic [EVENT_BITS-1:0] current_event;
  logic [EVENT_BITS-1:0] s1_event;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid && in_ready;
    s1_kind  <= in_word.kind;
    s1_word  <= in_word.word;
    if (in_valid && in_ready && in_word.kind == LK_HEADER) begin
      current_event <= in_word.word[EVENT_BITS-1:0];
      s1_event      <= in_word.word[EVENT_BITS-1:0];
    end else begin
      s1_event      <= current_event;
    end
    if (rst) begin
      s1_valid      <= 1'b0;
      current_event <= '0;
    end
  end

  // STAGE 2: TABLE READ
  always_ff @(posedge clk) begin
    segment_hit_q <= segment_table[s1_word[23:13]];
    module_hit_q  <= module_table[s1_word[23:16]];
  end

  logic        s2_valid;
  link_kind_t  s2_kind;
  logic [EVENT_BITS-1:0] s2_event;
  logic [2:0]  s2_chip;
  logic [7:0]  s2_strip;
  logic [4:0]  s2_zseg;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_kind  <= s1_kind;
    s2_event <= s1_event;
    s2_chip  <= s1_word[15:13];
    s2_strip <= s1_word[12:5];
    s2_zseg  <= s1_word[4:0];
    if (rst)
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

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid;
    s3_kind  <= s2_kind;
    s3_event <= s2_event;
    s3_chip  <= s2_chip;
    s3_strip <= s2_strip;
    s3_zseg  <= s2_zseg;
    {s3_phi_base, s3_phi_step, s3_r_base, s3_r_step} <= segment_hit_q;
    {s3_z_base, s3_z_step, s3_layer, s3_bin_base}    <= module_hit_q;
    if (rst)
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
  logic [8:0]  s4_bin;
  logic signed [20:0] s4_phi_product;
  logic signed [18:0] s4_r_product;
  logic [15:0] s4_z_product;

  always_ff @(posedge clk) begin
    s4_valid       <= s3_valid;
    s4_kind        <= s3_kind;
    s4_event       <= s3_event;
    s4_phi_base    <= s3_phi_base;
    s4_r_base      <= s3_r_base;
    s4_z_base      <= s3_z_base;
    s4_layer       <= s3_layer;
    s4_bin         <= s3_bin_base + 9'(s3_chip);
    s4_phi_product <= $signed({1'b0, s3_strip}) * s3_phi_step;
    s4_r_product   <= $signed({1'b0, s3_strip}) * s3_r_step;
    s4_z_product   <= s3_zseg * s3_z_step;
    if (rst)
      s4_valid <= 1'b0;
  end

  // STAGE 5: ROUND AND ADD
  logic signed [20:0] phi_rounded;
  logic signed [18:0] r_rounded;
  logic [15:0] z_rounded;
  logic        s4_hit, s4_unused;

  assign phi_rounded = (s4_phi_product + 21'sd32) >>> 6;
  assign r_rounded   = (s4_r_product + 19'sd32) >>> 6;
  assign z_rounded   = (s4_z_product + 16'd8) >> 4;
  assign s4_hit      = s4_kind == LK_HIT;
  assign s4_unused   = s4_hit && s4_layer[2:1] == 2'b11;

  logic         s5_valid;
  global_word_t s5_word;

  always_ff @(posedge clk) begin
    s5_valid              <= s4_valid && !s4_unused;
    range_error           <= s4_valid && s4_unused;
    s5_word.kind          <= s4_kind;
    s5_word.event_number  <= s4_event;
    s5_word.layer         <= s4_hit ? s4_layer : 3'd0;
    s5_word.bin           <= s4_hit ? s4_bin : 9'd0;
    s5_word.phi           <= s4_hit ? s4_phi_base + phi_rounded[17:0] : 18'd0;
    s5_word.r             <= s4_hit ? s4_r_base + r_rounded[13:0] : 14'd0;
    s5_word.z             <= s4_hit ? s4_z_base + z_rounded[12:0] : 13'd0;
    if (rst) begin
      s5_valid    <= 1'b0;
      range_error <= 1'b0;
    end
  end

  // OUTPUT FIFO
  logic [FIFO_BITS-1:0] fifo_mem [FIFO_DEPTH];
  logic [3:0] write_pointer, read_pointer;
  logic [4:0] fifo_count;
  logic [4:0] reserved;          // words in flight plus words in the FIFO
  logic       pop;

  always_ff @(posedge clk)
    if (s5_valid)
      fifo_mem[write_pointer] <= s5_word;

  assign out_word  = fifo_mem[read_pointer];
  assign out_valid = !rst && fifo_count != 0;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (s5_valid)
      write_pointer <= write_pointer + 4'd1;
    if (pop)
      read_pointer <= read_pointer + 4'd1;
    fifo_count <= fifo_count + 5'(s5_valid) - 5'(pop);
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end
  end

  // CREDIT
  // A dropped hit returns its credit at stage 4, a delivered word when it is popped.
  always_ff @(posedge clk) begin
    reserved <= reserved + 5'(in_valid && in_ready) - 5'(pop) - 5'(s4_valid && s4_unused);
    if (rst)
      reserved <= '0;
  end

  assign in_ready = !rst && reserved < 5'(FIFO_DEPTH);

endmodule
