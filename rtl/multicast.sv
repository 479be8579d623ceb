// Multicast router: per-engine lane buffers in block RAM, sent whole regions in seed order.
module multicast
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // region entries from the engines
  input  lane_entry_t  in_entry  [NUM_ENGINES],
  input  logic         in_valid  [NUM_ENGINES],
  input  logic [NUM_LANES-1:0] in_mask [NUM_ENGINES],
  output logic         in_accept [NUM_ENGINES],

  // region order, one push per dispatched seed
  input  logic         order_push,
  input  logic         order_engine,
  input  logic [NUM_LANES-1:0] order_mask,
  output logic         order_room,

  output lane_entry_t  lane_entry [NUM_LANES],
  output logic         lane_valid [NUM_LANES],
  input  logic         lane_ready [NUM_LANES]
);

  // LANE BUFFERS
  logic        buffer_room [NUM_ENGINES][NUM_LANES];
  logic        buffer_valid [NUM_ENGINES][NUM_LANES];
  lane_entry_t buffer_head [NUM_ENGINES][NUM_LANES];
  logic        buffer_take [NUM_ENGINES][NUM_LANES];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    logic [NUM_LANES-1:0] room;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      assign room[lane] = buffer_room[engine][lane] || !in_mask[engine][lane];

      multicast_buffer u_buffer (
        .clk, .rst,
        .in_entry  (in_entry[engine]),
        .in_write  (in_accept[engine] && in_mask[engine][lane]),
        .in_room   (buffer_room[engine][lane]),
        .out_entry (buffer_head[engine][lane]),
        .out_valid (buffer_valid[engine][lane]),
        .out_take  (buffer_take[engine][lane])
      );
    end

    assign in_accept[engine] = in_valid[engine] && &room;
  end

  // REGION ORDER AND LANE OUTPUT
  logic [NUM_LANES-1:0] order_space;

  // Registered, so it may be one push late, which the two spare entries cover.
  always_ff @(posedge clk)
    order_room <= !rst && &order_space;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    (* ram_style = "distributed" *)
    logic       order_mem [512];
    logic [9:0] order_wr, order_rd, order_level;
    logic       current, current_valid, refill;
    logic       take, take_end;
    lane_entry_t head;

    // The order memory holds more regions than both buffers can (three entries at the
    // least), so only a full buffer ever holds an engine back. The engine of the oldest
    // region is kept in a register, off the path from lane_ready to the block RAM read.
    assign order_level = order_wr - order_rd;
    assign order_space[lane] = order_level < 10'd508;
    assign refill = order_wr != order_rd && (!current_valid || take_end);
    assign head = buffer_head[current][lane];
    assign take = current_valid && buffer_valid[current][lane] &&
                  (!lane_valid[lane] || lane_ready[lane]);
    assign take_end = take && head.kind == LQ_END;

    for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_take
      assign buffer_take[engine][lane] = take && current == 1'(engine);
    end

    always_ff @(posedge clk) begin
      if (order_push && order_mask[lane])
        order_mem[order_wr[8:0]] <= order_engine;
      if (refill)
        current <= order_mem[order_rd[8:0]];
      if (take)
        lane_entry[lane] <= head;
      if (rst) begin
        order_wr <= '0;
        order_rd <= '0;
        current_valid <= 1'b0;
        lane_valid[lane] <= 1'b0;
      end else begin
        if (order_push && order_mask[lane])
          order_wr <= order_wr + 10'd1;
        if (refill)
          order_rd <= order_rd + 10'd1;
        if (!current_valid || take_end)
          current_valid <= refill;
        if (take)
          lane_valid[lane] <= 1'b1;
        else if (lane_ready[lane])
          lane_valid[lane] <= 1'b0;
      end
    end
  end

endmodule

// One engine's buffer for one lane: 512 entries in block RAM and a four-entry output stage.
module multicast_buffer
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  lane_entry_t  in_entry,
  input  logic         in_write,
  output logic         in_room,

  output lane_entry_t  out_entry,
  output logic         out_valid,
  input  logic         out_take
);

  // BLOCK RAM
  lane_entry_t mem [512];
  lane_entry_t read_data;
  logic [9:0]  wr_ptr, rd_ptr;
  logic        read, read_pending;
  logic [2:0]  stage_level;

  always_ff @(posedge clk) begin
    if (in_write)
      mem[wr_ptr[8:0]] <= in_entry;
    if (read)
      read_data <= mem[rd_ptr[8:0]];
  end

  // The read is decided without out_take, which keeps the lane's handshake off the block
  // RAM enable. Four stage entries still let the lane take one entry every cycle.
  assign read = wr_ptr != rd_ptr && stage_level + 3'(read_pending) < 3'd4;

  // OUTPUT STAGE
  lane_entry_t stage [4];
  logic [1:0]  stage_head;

  assign out_valid = stage_level != 0;
  assign out_entry = stage[stage_head];

  // Room is kept four entries short of full because it is registered and the engine's
  // output register may still write in the cycle after it falls.
  always_ff @(posedge clk) begin
    if (read_pending)
      stage[stage_head + stage_level[1:0]] <= read_data;
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      read_pending <= 1'b0;
      stage_level <= '0;
      stage_head <= '0;
      in_room <= 1'b0;
    end else begin
      if (in_write)
        wr_ptr <= wr_ptr + 10'd1;
      if (read)
        rd_ptr <= rd_ptr + 10'd1;
      read_pending <= read;
      stage_level <= stage_level + 3'(read_pending) - 3'(out_take);
      if (out_take)
        stage_head <= stage_head + 2'd1;
      in_room <= (wr_ptr - rd_ptr) < 10'd508;
    end
  end

endmodule
