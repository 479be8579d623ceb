// Clock-crossing primitives: level, pulse, reset and gray-count synchronizers.
/* verilator lint_off PROCASSINIT */

// TWO-STAGE LEVEL SYNCHRONIZER
module cdc_sync_bit #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,          // synchronous to clk
  input  logic d,            // from another domain
  output logic q
);
  (* async_reg = "true" *) logic [STAGES-1:0] stage = {STAGES{RESET_VALUE}};

  always_ff @(posedge clk) begin
    if (rst) stage <= {STAGES{RESET_VALUE}};
    else     stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];
endmodule

// TOGGLE PULSE SYNCHRONIZER
// Pulses closer together than three destination cycles merge into one.
module cdc_sync_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);
  logic src_toggle = 1'b0;
  logic dst_toggle;
  logic dst_toggle_q = 1'b0;

  always_ff @(posedge src_clk) begin
    if (src_rst)        src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  cdc_sync_bit u_sync (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(dst_toggle));

  always_ff @(posedge dst_clk) begin
    if (dst_rst) dst_toggle_q <= 1'b0;
    else         dst_toggle_q <= dst_toggle;
  end

  assign dst_pulse = dst_toggle ^ dst_toggle_q;
endmodule

// RESET SYNCHRONIZER
// Asserts asynchronously, releases on the STAGES-th clock edge after rst_in falls.
module cdc_sync_reset #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,       // asynchronous, active high
  output logic rst_out
);
  (* async_reg = "true" *) logic [STAGES-1:0] stage = {STAGES{1'b1}};

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) stage <= {STAGES{1'b1}};
    else        stage <= {stage[STAGES-2:0], 1'b0};
  end

  assign rst_out = stage[STAGES-1];
endmodule

// RESET FANOUT
// One register a unit, so that each unit's reset net is local to it. Every copy is the
// same number of cycles behind rst_in (one, or two with a first level of group registers),
// so all units leave reset in the same cycle. keep on each register stops Yosys from
// merging the copies back into one. Groups take neighbouring copies.
module reset_fanout #(
  parameter int COPIES = 2,
  parameter int GROUPS = 1              // first-level registers
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);
  logic [GROUPS-1:0] group_reset;

  if (GROUPS == 1) begin : g_single
    assign group_reset = rst_in;
  end else begin : g_tree
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic copy = 1'b1;

      (* keep *) always_ff @(posedge clk) copy <= rst_in;

      assign group_reset[group] = copy;
    end
  end

  for (genvar index = 0; index < COPIES; index++) begin : g_copy
    logic copy = 1'b1;

    (* keep *) always_ff @(posedge clk) copy <= group_reset[index * GROUPS / COPIES];

    assign rst_out[index] = copy;
  end
endmodule

// GRAY COUNT CROSSING
// The source value must change by at most one per source cycle (a counter).
module cdc_sync_gray #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic [WIDTH-1:0] src_value,    // binary, source domain
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value     // binary, destination domain
);
  logic [WIDTH-1:0] src_gray = '0;
  (* async_reg = "true" *) logic [WIDTH-1:0] dst_gray_meta = '0;
  (* async_reg = "true" *) logic [WIDTH-1:0] dst_gray = '0;

  always_ff @(posedge src_clk) src_gray <= src_value ^ (src_value >> 1);

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_gray_meta <= '0;
      dst_gray      <= '0;
    end else begin
      dst_gray_meta <= src_gray;
      dst_gray      <= dst_gray_meta;
    end
  end

  always_comb begin
    dst_value[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) dst_value[i] = dst_value[i+1] ^ dst_gray[i];
  end
endmodule

// EVENT COUNT CROSSING
// A free-running count in the source domain crosses in gray code and is added up in the
// destination. The source count is never reset, so a reset of either domain never shows
// as a jump. At most one event per source cycle.
module cdc_event_count #(
  parameter int COUNT_BITS = 6
) (
  input  logic        src_clk,
  input  logic        src_rst,     // source domain reset, the event is not taken
  input  logic        src_event,
  input  logic        dst_clk,
  input  logic        dst_rst,     // clears the total
  output logic [31:0] total        // saturates
);
  logic [COUNT_BITS-1:0] src_count = '0, src_gray = '0;
  (* async_reg = "true" *) logic [COUNT_BITS-1:0] dst_gray_meta = '0;
  (* async_reg = "true" *) logic [COUNT_BITS-1:0] dst_gray = '0;
  logic [COUNT_BITS-1:0] dst_count, dst_count_q = '0;
  logic [COUNT_BITS-1:0] delta = '0;
  logic [32:0]           sum;

  // An event register set on the last edge before the source clock stops is seen again on
  // the first edge after the restart, when the destination's reset and settle are long
  // over. The source reset is still asserted on that edge, so the event is not taken.
  always_ff @(posedge src_clk) begin
    if (src_event && !src_rst) begin
      src_count <= src_count + 1'b1;
      src_gray  <= (src_count + 1'b1) ^ ((src_count + 1'b1) >> 1);
    end
  end

  always_ff @(posedge dst_clk) begin
    dst_gray_meta <= src_gray;
    dst_gray      <= dst_gray_meta;
  end

  always_comb begin
    dst_count[COUNT_BITS-1] = dst_gray[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) dst_count[i] = dst_count[i+1] ^ dst_gray[i];
  end

  // The delta is registered ahead of the sum, so the gray decode and the 33-bit add are
  // timed apart. The carry out of the sum saturates the total.
  assign sum = {1'b0, total} + 33'(delta);

  // Events still in the synchronizer or the delta register when the reset ends happened
  // before it, so the total stays clear for five more cycles.
  logic [2:0] settle = '0;

  always_ff @(posedge dst_clk) begin
    dst_count_q <= dst_count;
    delta       <= dst_count - dst_count_q;
    if (dst_rst)                 settle <= 3'd5;
    else if (settle != 3'd0)     settle <= settle - 1'b1;
    if (dst_rst || settle != 3'd0)
      total <= '0;
    else
      total <= sum[32] ? '1 : sum[31:0];
  end
endmodule
/* verilator lint_on PROCASSINIT */
