// Occupancy counters of one layer: a hit and an overflow count for each bin in one block RAM.
module bin_counters #(
  parameter int LAYER = 0,
  parameter int HIT_BITS = 19,           // the overflow count takes the other 36 - HIT_BITS
  parameter bit FAR = 1'b0               // one more register at the inputs and outputs
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        count_valid,       // one filed hit, from the end of the cascade
  input  logic [8:0]  count_bin,
  input  logic        count_overflow,

  input  logic        host_read,         // pulse
  input  logic        host_word,
  input  logic [8:0]  host_bin,
  output logic        host_valid,        // pulse, answers host_read
  output logic [31:0] host_data,

  input  logic        clear,             // pulse: start or restart the sweep
  output logic        sweeping
);

  localparam int OVERFLOW_BITS = 36 - HIT_BITS;
  localparam int BINS = 512;

  if (HIT_BITS > 32 || OVERFLOW_BITS > 32) begin : g_width_check
    $error("bin_counters: HIT_BITS %0d leaves a count wider than a register", HIT_BITS);
  end

  typedef struct packed {
    logic [OVERFLOW_BITS-1:0] overflows;
    logic [HIT_BITS-1:0]      hits;
  } entry_t;

  typedef enum logic [1:0] {
    OP_COUNT,
    OP_READ,
    OP_ZERO
  } op_kind_t;

  // INPUT STAGE
  logic        in_count_valid;
  logic [8:0]  in_count_bin;
  logic        in_count_overflow;
  logic        in_host_read;
  logic        in_host_word;
  logic [8:0]  in_host_bin;
  logic        in_clear;

  if (FAR) begin : g_far_in
    always_ff @(posedge clk) begin
      in_count_valid    <= !rst && count_valid;
      in_host_read      <= !rst && host_read;
      in_clear          <= !rst && clear;
      in_count_bin      <= count_bin;
      in_count_overflow <= count_overflow;
      in_host_word      <= host_word;
      in_host_bin       <= host_bin;
    end
  end else begin : g_near_in
    assign in_count_valid    = count_valid;
    assign in_count_bin      = count_bin;
    assign in_count_overflow = count_overflow;
    assign in_host_read      = host_read;
    assign in_host_word      = host_word;
    assign in_host_bin       = host_bin;
    assign in_clear          = clear;
  end

  // HOST REQUEST AND SWEEP
  // A word 0 read and the sweep take only cycles without a count, the read first, so a
  // read waits for no more counts than the store files back to back.
  logic        read_pending;
  logic [8:0]  read_bin;
  logic        word1_answer;
  logic        sweep_active;
  logic [8:0]  sweep_bin;
  logic        issue_read;
  logic        issue_zero;

  assign issue_read = read_pending && !in_count_valid;
  assign issue_zero = sweep_active && !in_count_valid && !read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      word1_answer <= 1'b0;
      sweep_active <= 1'b1;
      sweep_bin <= '0;
    end else begin
      word1_answer <= in_host_read && in_host_word;
      if (in_host_read && !in_host_word)
        read_pending <= 1'b1;
      else if (issue_read)
        read_pending <= 1'b0;

      if (in_clear) begin
        sweep_active <= 1'b1;
        sweep_bin <= '0;
      end else if (issue_zero) begin
        sweep_bin <= sweep_bin + 1'b1;
        if (sweep_bin == 9'(BINS - 1))
          sweep_active <= 1'b0;
      end
    end
    if (in_host_read)
      read_bin <= in_host_bin;
  end

  // PIPELINE
  // Stage 0 addresses the read port, stage 1 takes the RAM data into a register, stage 2
  // picks the newest value of the bin and computes the entry, and stage 3 writes it.
  // Stages 4 and 5 keep the last two entries written, for forwarding. A read in the cycle of the
  // stage 3 write to the same bin is not trusted, so stage 2 forwards from stages 3 to 5.
  logic        s0_valid, s1_valid, s2_valid;
  op_kind_t    s0_kind, s1_kind, s2_kind;
  logic [8:0]  s0_bin, s1_bin, s2_bin;
  logic        s0_overflow, s1_overflow, s2_overflow;
  logic        s3_write, s4_write;
  logic [8:0]  s3_bin, s4_bin;
  entry_t      s3_entry, s4_entry, s5_entry;
  entry_t      ram_q;
  entry_t      s2_ram;
  logic        s2_match3, s2_match4, s2_match5;
  entry_t      current;
  entry_t      updated;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_write <= 1'b0;
      s4_write <= 1'b0;
    end else begin
      s0_valid <= in_count_valid || issue_read || issue_zero;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_write <= s2_valid && s2_kind != OP_READ;
      s4_write <= s3_write;
    end

    if (in_count_valid) begin
      s0_kind <= OP_COUNT;
      s0_bin <= in_count_bin;
    end else if (read_pending) begin
      s0_kind <= OP_READ;
      s0_bin <= read_bin;
    end else begin
      s0_kind <= OP_ZERO;
      s0_bin <= sweep_bin;
    end
    s0_overflow <= in_count_overflow;

    s1_kind <= s0_kind;
    s1_bin <= s0_bin;
    s1_overflow <= s0_overflow;

    s2_kind <= s1_kind;
    s2_bin <= s1_bin;
    s2_overflow <= s1_overflow;
    s2_ram <= ram_q;

    // matches against the stages that will be 3 to 5 in the next cycle
    s2_match3 <= s2_valid && s2_kind != OP_READ && s2_bin == s1_bin;
    s2_match4 <= s3_write && s3_bin == s1_bin;
    s2_match5 <= s4_write && s4_bin == s1_bin;

    s3_bin <= s2_bin;
    s3_entry <= updated;
    s4_bin <= s3_bin;
    s4_entry <= s3_entry;
    s5_entry <= s4_entry;
  end

  // NEWEST VALUE AND UPDATE
  // The carry out of each increment marks a count at all ones, which then stays.
  logic [HIT_BITS:0]      hits_next;
  logic [OVERFLOW_BITS:0] overflows_next;

  always_comb begin
    if (s2_match3)
      current = s3_entry;
    else if (s2_match4)
      current = s4_entry;
    else if (s2_match5)
      current = s5_entry;
    else
      current = s2_ram;

    hits_next = {1'b0, current.hits} + (HIT_BITS+1)'(1);
    overflows_next = {1'b0, current.overflows} + (OVERFLOW_BITS+1)'(1);
    updated = current;
    if (s2_kind == OP_ZERO) begin
      updated = '0;
    end else begin
      if (!hits_next[HIT_BITS])
        updated.hits = hits_next[HIT_BITS-1:0];
      if (s2_overflow && !overflows_next[OVERFLOW_BITS])
        updated.overflows = overflows_next[OVERFLOW_BITS-1:0];
    end
  end

  // COUNTER RAM
  (* ram_style = "block", no_rw_check *) entry_t counts [BINS];

  always_ff @(posedge clk) begin
    if (s3_write)
      counts[s3_bin] <= s3_entry;
    if (s0_valid && s0_kind != OP_ZERO)
      ram_q <= counts[s0_bin];
  end

  // HOST ANSWER
  // Word 0 latches the whole entry, and word 1 returns the latched overflow count.
  logic [OVERFLOW_BITS-1:0] latched_overflows;
  logic        answer_valid;
  logic [31:0] answer_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      latched_overflows <= '0;
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= (s2_valid && s2_kind == OP_READ) || word1_answer;
      if (s2_valid && s2_kind == OP_READ)
        latched_overflows <= current.overflows;
    end
    answer_data <= (s2_valid && s2_kind == OP_READ) ? 32'(current.hits) : 32'(latched_overflows);
  end

  if (FAR) begin : g_far_out
    always_ff @(posedge clk) begin
      host_valid <= !rst && answer_valid;
      host_data <= answer_data;
      sweeping <= sweep_active;
    end
  end else begin : g_near_out
    assign host_valid = answer_valid;
    assign host_data = answer_data;
    assign sweeping = sweep_active;
  end

`ifndef SYNTHESIS
  // PORT COLLISION CHECK
  // A read of the bin that stage 3 writes in the same cycle returns undefined data, so the
  // op that made it must find that write, or a newer one, among its forwarding matches.
  logic s1_collision, s2_collision;

  always_ff @(posedge clk) begin
    s1_collision <= !rst && s0_valid && s0_kind != OP_ZERO && s3_write && s3_bin == s0_bin;
    s2_collision <= !rst && s1_collision;
    if (!rst)
      assert (!s2_collision || s2_match3 || s2_match4 || s2_match5)
      else $error("bin_counters %0d: bin %03h read and written in one cycle without forwarding",
                  LAYER, s2_bin);
  end

  // ONE HOST READ AT A TIME
  always_ff @(posedge clk)
    if (!rst)
      assert (!(in_host_read && (read_pending || word1_answer)))
      else $error("bin_counters %0d: host read while the last one is unanswered", LAYER);
`endif

endmodule
