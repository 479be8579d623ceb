// Link FIFO: a short crossing FIFO into a core-domain block RAM FIFO.
module link_fifo #(
  parameter int WIDTH = 26,
  parameter int DEPTH_LOG2 = 9          // block RAM words
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic [WIDTH-1:0]    wr_data,
  input  logic                wr_valid,
  output logic [DEPTH_LOG2:0] wr_level,  // both stages, seen from the write side
  output logic                wr_in_reset,

  input  logic                rd_clk,
  input  logic                rd_rst,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic                rd_in_reset
);
  localparam int DEPTH = 1 << DEPTH_LOG2;

  // CROSSING
  // The block RAM sits on the core clock, because nextpnr gives a block RAM clock only
  // globals 0 to 7 and the four link clocks would not fit there.
  logic [WIDTH-1:0] cross_data;
  logic             cross_valid, cross_ready;
  logic [4:0]       cross_level;

  // The LUT RAM is read into a register already, so the read port takes no second one.
  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4), .DISTRIBUTED(1), .REGISTERED_READ(0), .GRAY_EMPTY(1)) u_cross (
    .wr_clk, .wr_rst, .wr_data, .wr_valid, .wr_ready(), .wr_level(cross_level),
    .rd_clk, .rd_rst,
    .rd_data(cross_data), .rd_valid(cross_valid), .rd_ready(cross_ready), .rd_level(),
    .wr_in_reset, .rd_in_reset
  );

  // BLOCK RAM STAGE
  // Reset with the crossing FIFO, so a unit reset from either side empties both stages.
  logic             store_valid, cross_space, store_push, store_pop;
  logic [WIDTH-1:0] store_head;
  logic [DEPTH_LOG2:0] held;

  store_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .DISTRIBUTED(1'b0)) u_store (
    .clk(rd_clk), .rst(rd_in_reset),
    .push_data(cross_data), .push(store_push), .ready(cross_space),
    .head(store_head), .head_valid(store_valid), .head_new(), .head_fresh(), .pop(store_pop),
    .level(held)
  );

  // FALL-THROUGH
  // While the block RAM stage is empty the crossing FIFO's head is the port. A word that is
  // not taken there goes into the block RAM, and the port then stays on the block RAM until
  // it has drained, which keeps the words in order.
  logic store_empty;                   // held is zero, as a register
  logic take_cross;

  assign take_cross  = store_empty && rd_ready;
  assign cross_ready = !rd_in_reset && (take_cross || cross_space);
  assign store_push  = cross_valid && cross_ready && !take_cross;
  assign store_pop   = !rd_in_reset && !store_empty && store_valid && rd_ready;

  assign rd_valid = !rd_in_reset && (store_empty ? cross_valid : store_valid);
  assign rd_data  = store_empty ? cross_data : store_head;

  // A pop of the last word empties the stage, a push fills it, and held counts the words
  // pushed up to the previous edge.
  always_ff @(posedge rd_clk) begin
    if (rd_in_reset) store_empty <= 1'b1;
    else             store_empty <= !store_push && (held == '0 || held == (DEPTH_LOG2+1)'(1) && store_pop);
  end

  // LEVEL AT THE WRITE SIDE
  // The stored count changes by at most one a core cycle, so it crosses as a gray count.
  // A word on its way from one stage to the other can be missed by both counts for a few
  // cycles, which the sixteen words of the crossing FIFO more than cover.
  logic [DEPTH_LOG2:0] held_at_wr;

  cdc_sync_gray #(.WIDTH(DEPTH_LOG2 + 1)) u_held (
    .src_clk(rd_clk), .src_value(held), .dst_clk(wr_clk), .dst_rst(wr_in_reset), .dst_value(held_at_wr)
  );

  assign wr_level = held_at_wr + (DEPTH_LOG2+1)'(cross_level);
endmodule
